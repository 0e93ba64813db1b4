ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/simulator.mk

OUT := $(ROOT)/build/bist
HERE := $(ROOT)/tests/bist

MODELS := \
  $(ROOT)/tb/models/fakeram7_64x256.sv \
  $(ROOT)/tb/models/fakeregfile_64x64.sv \
  $(ROOT)/tb/models/fakeram_32x46.sv \
  $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.v \
  $(ROOT)/tb/models/INVx1_ASAP7_75t_L.v \
  $(ROOT)/tb/models/AO22x1_ASAP7_75t_L.v

COMMON := $(addprefix $(ROOT)/rtl/common/, \
  sync_2ff.sv reset_sync.sv clock_gate.sv sram_64x256.sv sram_64x64.sv sram_32x46.sv)

# testbench and sources of each run
TB_leaf := tb_leaf
SOURCES_leaf := $(HERE)/tb_leaf.sv $(COMMON) $(MODELS)

TB_unit := tb_bist_unit
SOURCES_unit := $(HERE)/tb_bist_unit.sv $(HERE)/bist_harness.sv $(COMMON) \
  $(ROOT)/rtl/slice/slice_mbist.sv $(ROOT)/rtl/top/mbist_top.sv $(ROOT)/rtl/top/tap_ctrl.sv $(MODELS)

TB_top := tb_bist_top
SOURCES_top := $(HERE)/tb_bist_top.sv $(ROOT)/rtl/common/amo_pkg.sv \
  $(filter-out %/amo_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)) \
  $(wildcard $(ROOT)/rtl/slice/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv) $(MODELS)

RUNS := leaf unit top
VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal

.PHONY: all $(RUNS) negative
.PHONY: $(RUNS:=-verilator) $(RUNS:=-sim) unit-negative top-negative

all: $(RUNS) negative

leaf: leaf-verilator leaf-sim
unit: unit-verilator unit-sim
top: top-verilator top-sim
negative: unit-negative top-negative

$(OUT):
	mkdir -p $@

# Each run must end with PASS and a zero exit code.
$(RUNS:=-verilator): %-verilator: | $(OUT)
	rm -rf $(OUT)/$*
	verilator $(VERILATOR_FLAGS) -Mdir $(OUT)/$* --top-module $(TB_$*) -I$(HERE) $(SOURCES_$*) -o tb \
	  > $(OUT)/$*.build.log 2>&1 || { tail -40 $(OUT)/$*.build.log; exit 1; }
	$(OUT)/$*/tb > $(OUT)/$*.verilator.log 2>&1; status=$$?; tail -12 $(OUT)/$*.verilator.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(OUT)/$*.verilator.log

$(RUNS:=-sim): %-sim: | $(OUT)
	cd $(OUT) && $(call sim_run,$(TB_$*),$(HERE),$(SOURCES_$*)) > $(OUT)/$*.sim.log 2>&1; status=$$?; \
	  tail -12 $(OUT)/$*.sim.log; test $$status -eq 0 && grep -q '^PASS' $(OUT)/$*.sim.log

# With a fault injected but none expected, the run must report errors and fail.
unit-negative top-negative: %-negative: %-verilator | $(OUT)
	! $(OUT)/$*/tb +wrong_expect > $(OUT)/$*.verilator.wrong.log 2>&1
	grep -c '^error' $(OUT)/$*.verilator.wrong.log
	cd $(OUT) && ! $(call sim_run,$(TB_$*),$(HERE),$(SOURCES_$*) +wrong_expect) > $(OUT)/$*.sim.wrong.log 2>&1
	grep -c '^error' $(OUT)/$*.sim.wrong.log
