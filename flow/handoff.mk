HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := amo_slice amo_top
HANDOFF_MODES := func mbist shift

.PHONY: handoff check-pins

# views of the routed top, written the way the slice's are
$(TOP_DIR)/views.sum: $(TOP_DIR)/final.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc /opt/signoff/sdc.tcl $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/views.tcl)

$(TOP_DIR)/views.done: $(TOP_DIR)/views.sum | $(TOP_DIR)/final.odb
	FLOW_VIEW_CORNER=SS $(call flow_stage,flow/amo_top/views.tcl,$(TOP_DIR)/views_ss.log)
	FLOW_VIEW_CORNER=TT $(call flow_stage,flow/amo_top/views.tcl,$(TOP_DIR)/views_tt.log)
	FLOW_VIEW_CORNER=FF $(call flow_stage,flow/amo_top/views.tcl,$(TOP_DIR)/views_ff.log)
	@touch $@

# the extraction at the top keeps the parasitics of its known shorts, as the
# finish stage does
handoff_hook_amo_top = $(TOP_FINISH_HOOK)

# one level's products: layout, views, netlists, parasitics, constraints and
# pin table
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/views.done: build/$(1)/views.done
	@mkdir -p $$(@D)
	cp build/$(1)/$(1).lef $$(foreach corner,ss tt ff,build/$(1)/$(1)_$$(corner).lib) $$(@D)
	@touch $$@

$(HANDOFF_DIR)/$(1)/session.sum: build/$(1)/final.sum FORCE
	$$(call flow_stamp,$$< constraints/$(1).sdc /opt/signoff/sdc.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/handoff.tcl $(handoff_hook_$(1)))

$(HANDOFF_DIR)/$(1)/products.done: $(HANDOFF_DIR)/$(1)/session.sum | build/$(1)/final.odb
	FLOW_HANDOFF_LEVEL=$(1) FLOW_HANDOFF_DIR=$$(@D) FLOW_FINISH_HOOK=$(handoff_hook_$(1)) \
	  $$(call flow_stage,flow/handoff.tcl,$$(@D)/products.log)
	@touch $$@

$(HANDOFF_DIR)/$(1)/constraints.done: $(HANDOFF_DIR)/$(1)/session.sum | build/$(1)/final.odb
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$$$mode FLOW_HANDOFF_STEP=constraints FLOW_HANDOFF_LEVEL=$(1) FLOW_HANDOFF_DIR=$$(@D) \
	    $$(call flow_stage,flow/handoff.tcl,$$(@D)/constraints_$$$$mode.log); \
	done
	@touch $$@

$(HANDOFF_DIR)/$(1)/$(1)_pins.csv: build/$(1)/final.def scripts/pin_table.py
	@mkdir -p $$(@D)
	python3 scripts/pin_table.py $$< -o $$@

handoff: $(foreach product,$(1).gds views.done products.done constraints.done $(1)_pins.csv,$(HANDOFF_DIR)/$(1)/$(product))
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: check-pins

# A committed pin table that differs from the one of the layout fails the
# build. Where the change is meant, the build's table is copied to doc/pins.
check-pins: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_pins.csv)
	@for level in $(HANDOFF_LEVELS); do \
	  if ! cmp -s doc/pins/$$level.csv $(HANDOFF_DIR)/$$level/$${level}_pins.csv; then \
	    diff -u doc/pins/$$level.csv $(HANDOFF_DIR)/$$level/$${level}_pins.csv | head -20; \
	    echo "check-pins: the pins of $$level differ from doc/pins/$$level.csv"; exit 1; \
	  fi; \
	done
	@echo "check-pins: both pin tables match the layouts"

# The Test chapter's chain table, traced through the final netlists, must
# match them; --update rewrites it where a change is meant.
.PHONY: check-chain-table
handoff: check-chain-table
check-chain-table: build/amo_top/final.v build/amo_slice/final.v
	python3 scripts/chain_table.py build/amo_top/final.v build/amo_slice/final.v \
	  --top-chains build/amo_top/scan_chains.json --slice-chains build/amo_slice/scan_chains.json \
	  --slice-lef build/amo_slice/amo_slice.lef --check doc/test.rst
