RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/murphi
THREADS ?= 4
MODELS := messages pipeline

.PHONY: model clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)
	@for name in $(MODELS); do \
	  printf '%-10s ' $$name; \
	  grep -hE '^[[:space:]]*[0-9]+ states, ' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//'; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuttering \
	  --set-capacity 268435456 --colour off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# keep the log only for a clean run, so that a failed model is checked again next time
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	$(abspath $<) > $@.run 2>&1 || { tail -n 40 $@.run; echo "$*: checker reported an error"; exit 1; }
	@grep -q 'No error found' $@.run || { tail -n 40 $@.run; echo "$*: no clean result"; exit 1; }
	@mv $@.run $@

clean:
	rm -rf $(BUILD)
