include tools/simulator.mk

# The checks judge the final products by default. CHECK_STAGE=placed runs
# them on the placed netlists and DEFs, whose database is place.odb.
CHECK_STAGE ?= final
CHECK_DB_STAGE ?= $(patsubst placed,place,$(CHECK_STAGE))
CHECK_OUT ?= build/checks

SLICE_NETLIST ?= $(SLICE)/$(CHECK_STAGE).v
TOP_NETLIST ?= $(TOP)/$(CHECK_STAGE).v
SLICE_DEF ?= $(SLICE)/$(CHECK_STAGE).def
TOP_DEF ?= $(TOP)/$(CHECK_STAGE).def
SLICE_DB ?= $(SLICE)/$(CHECK_DB_STAGE).odb
TOP_DB ?= $(TOP)/$(CHECK_DB_STAGE).odb
SLICE_CHAINS ?= $(SLICE)/scan_chains.json
TOP_CHAINS ?= $(TOP)/scan_chains.json
SLICE_LEF ?= $(SLICE)/amo_slice.lef
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
SIGNOFF_OUT ?= build/signoff
TOP_SPEF_SS ?= $(SIGNOFF_OUT)/amo_top/parasitics/SS.spef
TOP_SPEF_FF ?= $(SIGNOFF_OUT)/amo_top/parasitics/FF.spef
SLICE_SPEF_SS ?= $(SIGNOFF_OUT)/amo_slice/parasitics/SS.spef
SLICE_SPEF_FF ?= $(SIGNOFF_OUT)/amo_slice/parasitics/FF.spef

# the checks that judge only the final netlists and layouts, and those that
# read the sign-off's parasitics
CHECKS_LAYOUT = check-scan-shift check-bist-netlist check-xcheck check-vt-share check-chain-balance \
	check-utilization check-channels
CHECKS = $(CHECKS_LAYOUT) check-clock-tree check-flat-timing

# routed trees are judged on the sign-off's extracted wires at SS
ifeq ($(CHECK_STAGE),final)
SLICE_CLOCK_WIRES ?= --spef $(SLICE_SPEF_SS)
TOP_CLOCK_WIRES ?= --spef $(TOP_SPEF_SS)
endif

.PHONY: checks checks-layout check-cases $(CHECKS)

checks: CHECK_LIST = $(CHECKS)
checks-layout: CHECK_LIST = $(CHECKS_LAYOUT)
# A failing check with a row 'own:CHECK' in signoff/pending counts as open,
# as the sign-off treats its own rows; such a row under a passing check fails.
checks checks-layout:
	@passed=0; failed=0; open=0; \
	for check in $(CHECK_LIST); do \
		row=$$(grep -c "^own:$$check " signoff/pending); \
		if $(MAKE) --no-print-directory $$check; then \
			if [ $$row -eq 0 ]; then passed=$$((passed + 1)); \
			else failed=$$((failed + 1)); echo "== $$check passed: remove its row from signoff/pending"; fi; \
		elif [ $$row -ne 0 ]; then open=$$((open + 1)); echo "== $$check OPEN: $$(grep "^own:$$check " signoff/pending)"; \
		else failed=$$((failed + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "$$passed checks passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# gate-level simulations
check-scan-shift:
	python3 scripts/scan_shift.py amo_slice $(SLICE_NETLIST) $(SLICE_CHAINS) \
	  --out $(CHECK_OUT)/scan_shift/amo_slice --simulator "$(GATE_SIM)"
	python3 scripts/scan_shift.py amo_top $(TOP_NETLIST) $(TOP_CHAINS) --slice-netlist $(SLICE_NETLIST) \
	  --out $(CHECK_OUT)/scan_shift/amo_top --simulator "$(GATE_SIM)"

check-bist-netlist:
	python3 scripts/bist_netlist.py $(TOP_NETLIST) $(SLICE_NETLIST) --out $(CHECK_OUT)/bist_netlist \
	  --simulator "$(GATE_SIM)"

check-xcheck:
	python3 scripts/xcheck.py $(TOP_NETLIST) $(SLICE_NETLIST) --out $(CHECK_OUT)/xcheck --simulator "$(GATE_SIM)"

# netlists, chains and layouts
check-vt-share:
	python3 scripts/vt_share.py $(SLICE_NETLIST) $(TOP_NETLIST)

check-chain-balance:
	python3 scripts/chain_balance.py $(SLICE_CHAINS) --count 8
	python3 scripts/chain_balance.py $(TOP_CHAINS) --count 64 --slice-chains $(SLICE_CHAINS)

check-utilization:
	python3 scripts/utilization.py $(SLICE_DEF)

check-channels:
	python3 scripts/channels.py $(TOP_DEF) $(SLICE_LEF)

# the top takes each slice's register arrivals from the slice's own figures
check-clock-tree:
	@mkdir -p $(CHECK_OUT)/clock_tree
	python3 scripts/clock_tree.py amo_slice $(SLICE_DB) --pnr "$(PNR)" --out $(CHECK_OUT)/clock_tree \
	  --report $(CHECK_OUT)/clock_tree/amo_slice.json $(SLICE_CLOCK_WIRES)
	python3 scripts/clock_tree.py amo_top $(TOP_DB) --pnr "$(PNR)" --out $(CHECK_OUT)/clock_tree \
	  --slice-report $(CHECK_OUT)/clock_tree/amo_slice.json $(TOP_CLOCK_WIRES)

# the routed netlists only, since the parasitics come from sign-off; the
# constraints are the top's as handed off, whose port budgets name the
# reference registers of the top's own timing
TOP_HANDOFF_SDC ?= $(HANDOFF_DIR)/amo_top

check-flat-timing: $(HANDOFF_DIR)/amo_top/constraints.done
	python3 scripts/flat_timing.py $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) --pnr "$(PNR)" --out $(CHECK_OUT)/flat_timing \
	  --top-spef-ss $(TOP_SPEF_SS) --top-spef-ff $(TOP_SPEF_FF) --slice-spef-ss $(SLICE_SPEF_SS) \
	  --slice-spef-ff $(SLICE_SPEF_FF) --sdc-dir $(TOP_HANDOFF_SDC)

# hold buffers of each level by the class of path they protect
HOLD_OUT = $(CHECK_OUT)/hold_buffers

.PHONY: hold-buffers

hold-buffers:
	@mkdir -p $(HOLD_OUT)
	FLOW_BUILD_DIR=$(SLICE) HOLD_LEVEL=amo_slice HOLD_STAGE=$(CHECK_DB_STAGE) HOLD_REPORT=$(HOLD_OUT)/amo_slice.rpt \
	  $(PNR) scripts/hold_buffers.tcl > $(HOLD_OUT)/amo_slice.log
	FLOW_BUILD_DIR=$(TOP) FLOW_SLICE_DIR=$(SLICE) HOLD_LEVEL=amo_top HOLD_STAGE=$(CHECK_DB_STAGE) \
	  HOLD_REPORT=$(HOLD_OUT)/amo_top.rpt $(PNR) scripts/hold_buffers.tcl > $(HOLD_OUT)/amo_top.log
	@cat $(HOLD_OUT)/amo_slice.rpt $(HOLD_OUT)/amo_top.rpt

# cell counts by unit, written into the specification's size tables
SIZE_REPORTS = $(wildcard $(SIGNOFF_OUT)/amo_slice/report.json $(SIGNOFF_OUT)/amo_top/report.json)

.PHONY: size

size:
	python3 scripts/unit_size.py $(SLICE)/synth.v $(TOP)/synth.v --lef $(SLICE_LEFS) \
	  $(addprefix --report ,$(SIZE_REPORTS)) --update doc/specification.rst

# Every check must fail on its bad input in tests/cases, and say FAIL.
define must_fail
@mkdir -p $(CHECK_OUT)/cases
@if $(2) > $(CHECK_OUT)/cases/$(1).log 2>&1; then \
	cat $(CHECK_OUT)/cases/$(1).log; echo "$(1) passed its bad input"; exit 1; fi
@grep -q '^FAIL' $(CHECK_OUT)/cases/$(1).log || { cat $(CHECK_OUT)/cases/$(1).log; echo "$(1) gave no FAIL line"; exit 1; }
@echo "$(1) fails as it must: $$(grep -m1 -A1 '^FAIL' $(CHECK_OUT)/cases/$(1).log | tr -s ' ' | paste -sd ' ')"
endef

check-cases:
	$(call must_fail,hold_buffers,env FLOW_BUILD_DIR=$(SLICE) HOLD_STAGE=power $(PNR) scripts/hold_buffers.tcl)
	$(call must_fail,scan_shift,python3 scripts/scan_shift.py amo_slice tests/cases/scan_shift_skipped_flop.v \
	  tests/cases/scan_shift_skipped_flop.json --out $(CHECK_OUT)/cases/scan_shift --simulator "$(GATE_SIM)")
	$(call must_fail,bist_netlist,python3 scripts/bist_netlist.py $(TOP_NETLIST) $(SLICE_NETLIST) \
	  --inject tests/cases/bist_netlist_stuck_bit.txt --seeds 1 --out $(CHECK_OUT)/cases/bist_netlist \
	  --simulator "$(GATE_SIM)")
	$(call must_fail,xcheck,python3 scripts/xcheck.py tests/cases/xcheck_unreset_valid.v $(SLICE_NETLIST) \
	  --out $(CHECK_OUT)/cases/xcheck --simulator "$(GATE_SIM)")
	$(call must_fail,vt_share,python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v $(TOP_NETLIST))
	$(call must_fail,chain_balance,python3 scripts/chain_balance.py tests/cases/chain_balance_uneven.json --count 8)
	$(call must_fail,utilization,python3 scripts/utilization.py tests/cases/utilization_sparse.def)
	$(call must_fail,channels,python3 scripts/channels.py tests/cases/channels_wide.def $(SLICE_LEF))
	$(call must_fail,clock_tree,python3 scripts/clock_tree.py amo_slice $(SLICE)/place.odb --pnr "$(PNR)" \
	  --out $(CHECK_OUT)/cases/clock_tree)
	@mkdir -p $(CHECK_OUT)/cases
	head -n 1000 $(SLICE)/synth.v > $(CHECK_OUT)/cases/unit_size_truncated.v
	$(call must_fail,unit_size,python3 scripts/unit_size.py $(CHECK_OUT)/cases/unit_size_truncated.v --lef $(SLICE_LEFS))
	$(call must_fail,flat_timing,python3 scripts/flat_timing.py $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) --pnr "$(PNR)" \
	  --out $(CHECK_OUT)/cases/flat_timing --top-spef-ss $(TOP_SPEF_SS) --top-spef-ff $(TOP_SPEF_FF) \
	  --slice-spef-ss $(CHECK_OUT)/cases/flat_timing/no_slice.spef --slice-spef-ff $(SLICE_SPEF_FF))
	@mkdir -p $(CHECK_OUT)/cases/flat_timing_sdc
	sed 's/-reference_pin \[get_pins {/&missing_/' $(TOP_HANDOFF_SDC)/amo_top_func.sdc \
	  > $(CHECK_OUT)/cases/flat_timing_sdc/amo_top_func.sdc
	grep -q -- 'missing_' $(CHECK_OUT)/cases/flat_timing_sdc/amo_top_func.sdc
	$(call must_fail,flat_timing_sdc,python3 scripts/flat_timing.py $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) --pnr "$(PNR)" \
	  --out $(CHECK_OUT)/cases/flat_timing_sdc --top-spef-ss $(TOP_SPEF_SS) --top-spef-ff $(TOP_SPEF_FF) \
	  --slice-spef-ss $(SLICE_SPEF_SS) --slice-spef-ff $(SLICE_SPEF_FF) --corners SS --modes func \
	  --sdc-dir $(CHECK_OUT)/cases/flat_timing_sdc)
