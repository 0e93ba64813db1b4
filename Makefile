THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

SLICE = build/amo_slice
TOP = build/amo_top
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= $(THREADS)

include tools/tools.mk
-include flow/physical.mk
include flow/handoff.mk

TOP_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLICE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/amo_slice.json"))["files"]))')

.PHONY: all synth-slice synth-top bench bench-top bench-slice early early-slice early-top equivalence model review-cases ci signoff release FORCE
all: synth-slice synth-top

# content stamps: a stage reruns when its inputs' content changes, not their
# dates; the stamp file is rewritten only when the digest differs
define stamp
@mkdir -p $(@D)
@{ echo "$(2)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth-slice: $(SLICE)/synth.v
synth-top: $(TOP)/synth.v

$(SLICE)/synth.sha256: FORCE
	$(call stamp,$(SLICE_FILES) $(SYNTH_SCRIPT) constraints/amo_slice.sdc /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(THREADS) $(ALU_LANES))

$(SLICE)/synth.v: $(SLICE)/synth.sha256
	$(call synthesize,amo_slice,$(SLICE),$(SLICE_FILES))

$(TOP)/synth.sha256: FORCE
	$(call stamp,$(TOP_FILES) $(SYNTH_SCRIPT) constraints/amo_top.sdc /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(THREADS))

$(TOP)/synth.v: $(TOP)/synth.sha256
	$(call synthesize,amo_top,$(TOP),$(TOP_FILES))

# sign-off bench groups
bench: bench-top bench-slice

bench-top:
	signoff run signoff/amo_top.toml --only $(BENCH_CHECKS) --out build/signoff/amo_top.bench -j $(SIGNOFF_JOBS)

bench-slice:
	signoff run signoff/amo_slice.toml --only $(BENCH_CHECKS) --out build/signoff/amo_slice.bench -j $(SIGNOFF_JOBS)

# constraints and taps before routing
early: early-slice early-top

early-slice: place-slice
	signoff run signoff/amo_slice.toml --early $(SLICE)/placed.def -j $(THREADS)

early-top: $(TOP)/synth.v place-slice
	signoff run signoff/amo_top.toml --early $(TOP)/synth.v -j $(THREADS)

# placed slice against the RTL
EQUIV_DIR = $(shell readlink -f build)/amo_slice/equivalence

equivalence: $(SLICE)/equivalence.pass

$(SLICE)/equivalence.sha256: place-slice FORCE
	$(call stamp,$(SLICE_FILES) $(SLICE)/placed.v tools/tools.mk scripts/drop_outputs.py,$(EQUIV_VERSION) $(SYNTH_VERSION) $(THREADS))

$(SLICE)/equivalence.pass: $(SLICE)/equivalence.sha256 $(SLICE)/synth.v
	@rm -f $@
	$(call equivalence,amo_slice,$(EQUIV_DIR),$(SLICE)/placed.v,$(SLICE_FILES),$(SLICE)/stages,clk)
	tail -3 $(EQUIV_DIR)/$(EQUIV_LOG)
	touch $@

# protocol models
model:
	$(MAKE) -C murphi

# review cases: a listed miss is reported and does not fail the step, and
# every other case and mutant must come out as listed
review-cases:
	tests/review/run.sh "$(SIM_TEST)"

# What CI runs: three lanes side by side, each a list of steps in order
# (the flow's steps share their stages through make). Each step's output goes
# to its own log, printed in lane order once all lanes end, with the step's
# time; a failed step doesn't stop the others in its lane.
CI_LANES = bench-top:bench-slice,review-cases:place-slice,equivalence,early-slice,early-top,check-placement
CI_BENCH_JOBS ?= 5
CI_LOG = build/ci

ci:
	@rm -rf $(CI_LOG); mkdir -p $(CI_LOG); start=$$(date +%s); \
	for lane in $(subst :, ,$(CI_LANES)); do \
		( for step in $$(echo $$lane | tr , ' '); do \
			t0=$$(date +%s); \
			if $(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(CI_BENCH_JOBS) > $(CI_LOG)/$$step.log 2>&1; \
			then result=passed; else result=FAILED; fi; \
			echo "$$result $$(( $$(date +%s) - t0 ))" > $(CI_LOG)/$$step.result; \
		done ) & \
	done; wait; \
	passed=0; failed=0; \
	for step in $$(echo $(CI_LANES) | tr ':,' '  '); do \
		echo "== $$step"; cat $(CI_LOG)/$$step.log; \
		read result seconds < $(CI_LOG)/$$step.result || result=FAILED; \
		echo "== $$step $$result in $$seconds s"; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# full rebuild and sign-off at both levels with the own checks and the
# hand-off views, outside CI; the steps and their order are in the script
signoff:
	bash scripts/signoff_build.sh

# the release bars at each level, on the build of 'make signoff' at the same
# commit; both levels side by side within 15 cores, each in a folder of its
# own so that the recorded runs of 'make signoff' stay as they are; each
# level's log, exit status and time go to build/release/
RELEASE_SLICE_JOBS ?= 4
RELEASE_TOP_JOBS ?= 11
release:
	rm -rf build/release; mkdir -p build/release
	( /usr/bin/time -v signoff run signoff/amo_slice.toml --release -j $(RELEASE_SLICE_JOBS) \
	    --out build/release/amo_slice > build/release/amo_slice.log 2>&1; \
	  echo $$? > build/release/amo_slice.rc ) & \
	( /usr/bin/time -v signoff run signoff/amo_top.toml --release -j $(RELEASE_TOP_JOBS) \
	    --out build/release/amo_top > build/release/amo_top.log 2>&1; \
	  echo $$? > build/release/amo_top.rc ) & \
	wait; \
	for level in amo_slice amo_top; do \
	  echo "== $$level exit $$(cat build/release/$$level.rc)"; \
	  grep -E "^SIGNOFF |Elapsed \(wall|Maximum resident" build/release/$$level.log; \
	done; \
	test "$$(cat build/release/amo_slice.rc)" = 0 && test "$$(cat build/release/amo_top.rc)" = 0

FORCE:
include checks.mk
