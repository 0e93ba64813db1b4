# versions, part of every content stamp
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# synthesis: $(call synthesize,TOP,FOLDER,SOURCES)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(1) $(2) $(THREADS) $(3) > $(2)/synth.log 2>&1
SYNTH_SCRIPT = tools/synth.tcl

# place and route: $(PNR) SCRIPT
PNR = laypnr -exit -no_init -threads $(THREADS)

# simulation: $(SIM) -f FILELIST --top TOP --seed N
SIM = poppy sim --threads $(THREADS)

# equivalence of a placed netlist with the RTL, scan held off:
# $(call equivalence,TOP,FOLDER,NETLIST,SOURCES,STAGES,CLOCKS)
# FOLDER must be a real path, since the checker refuses links and wants its
# inputs one folder below the one it runs in.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram_32x46,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_WALL_S = 1800

EQUIV_LOG = eqcheck.log

define equivalence
rm -rf $(2)
mkdir -p $(2)/inputs
gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings $(2)/inputs/ref.findings -o $(2)/inputs/ref.v $(4) > $(2)/ref.log 2>&1
python3 scripts/drop_outputs.py $(3) $(2)/inputs/netlist.v --top $(1) --port scan_out
cp -r $(5) $(2)/inputs/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	"  - ['inputs/netlist.v', 'inputs/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(subst $() ,$(comma) ,$(strip $(6)))]" \
	"constants: {scan_en: 0}" \
	"$(if $(word 2,$(6)),control_rule: off)" \
	"hints: ['inputs/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(EQUIV_WALL_S)" \
	"report_json: report.json" \
	> $(2)/job.yaml
cd $(2) && eqcheck --config job.yaml > $(EQUIV_LOG) 2>&1
endef
comma = ,
