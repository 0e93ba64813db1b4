PNR ?= openroad -exit -no_init
LAYOUT_VIEWER ?= openroad -exit -no_init -gui
FLOW_THREADS ?= 8
PICTURE_WIDTH ?= 1400
SLICE_CLOCK_HOOK ?= tools/hooks/slice_clock.tcl

SLICE_DIR := build/amo_slice
TOP_DIR := build/amo_top
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: place-slice route-slice place-top pictures routed-picture check-placement FORCE
FORCE:

place-slice: $(SLICE_DIR)/place.odb
route-slice: $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_DIR)/views.done
place-top: $(TOP_DIR)/place.odb

# A stage reruns when the sum of its inputs changes, not their dates: its .sum
# file is rewritten only when the contents differ, and the next stage's sum
# includes it. The router's version and the thread counts count as inputs of
# every stage, since a run repeats exactly only at the same thread count.
define flow_stamp
@mkdir -p $(dir $@)
@{ echo "$(PNR_VERSION) threads $(THREADS) $(FLOW_THREADS) $(TOP_THREADS) $(TOP_ECO_THREADS)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_stage
FLOW_THREADS=$(FLOW_THREADS) $(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); rm -f $@; exit 1; }
endef

# slice
$(SLICE_DIR)/floorplan.sum: FORCE | $(SLICE_DIR)/synth.v
	$(call flow_stamp,$(SLICE_DIR)/synth.v constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/floorplan.tcl)

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.sum
	$(call flow_stage,flow/amo_slice/floorplan.tcl,$(SLICE_DIR)/floorplan.log)

$(SLICE_DIR)/power.sum: $(SLICE_DIR)/floorplan.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/power.tcl)

$(SLICE_DIR)/power.odb: $(SLICE_DIR)/power.sum | $(SLICE_DIR)/floorplan.odb
	$(call flow_stage,flow/amo_slice/power.tcl,$(SLICE_DIR)/power.log)

$(SLICE_DIR)/place.sum: $(SLICE_DIR)/power.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/place.tcl flow/amo_slice/scan.tcl)

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.sum | $(SLICE_DIR)/power.odb
	$(call flow_stage,flow/amo_slice/place.tcl,$(SLICE_DIR)/place.log)

# the slice's tree, routes and final database; the views for the top come
# from the routed slice
$(SLICE_DIR)/clock.sum: $(SLICE_DIR)/place.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc /opt/signoff/sdc.tcl $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/clock.tcl $(SLICE_CLOCK_HOOK))

$(SLICE_DIR)/clock.odb: $(SLICE_DIR)/clock.sum | $(SLICE_DIR)/place.odb
	FLOW_CLOCK_HOOK=$(SLICE_CLOCK_HOOK) $(call flow_stage,flow/amo_slice/clock.tcl,$(SLICE_DIR)/clock.log)

$(SLICE_DIR)/global_route.sum: $(SLICE_DIR)/clock.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/route.tcl)

$(SLICE_DIR)/global_route.odb: $(SLICE_DIR)/global_route.sum | $(SLICE_DIR)/clock.odb
	FLOW_ROUTE_STEP=global $(call flow_stage,flow/amo_slice/route.tcl,$(SLICE_DIR)/global_route.log)

$(SLICE_DIR)/route.sum: $(SLICE_DIR)/global_route.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/route.tcl)

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.sum | $(SLICE_DIR)/global_route.odb
	FLOW_ROUTE_STEP=detailed $(call flow_stage,flow/amo_slice/route.tcl,$(SLICE_DIR)/route.log)

$(SLICE_DIR)/final.sum: $(SLICE_DIR)/route.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/finish.tcl)

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.sum | $(SLICE_DIR)/route.odb
	$(call flow_stage,flow/amo_slice/finish.tcl,$(SLICE_DIR)/finish.log)

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb
	@test -s $@

$(SLICE_DIR)/gds.sum: $(SLICE_DIR)/final.sum FORCE
	$(call flow_stamp,$< scripts/def2gds.py)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.sum | $(SLICE_DIR)/final.def
	$(PYTHON_EXE) scripts/def2gds.py --def $(SLICE_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(SLICE_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' -o $@ > $(SLICE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/gds.log; rm -f $@; exit 1; }

$(SLICE_DIR)/views.sum: $(SLICE_DIR)/final.sum FORCE
	$(call flow_stamp,$< constraints/amo_slice.sdc $(FLOW_LIB) flow/amo_slice/setup.tcl flow/amo_slice/views.tcl)

$(SLICE_DIR)/views.done: $(SLICE_DIR)/views.sum | $(SLICE_DIR)/final.odb
	FLOW_VIEW_CORNER=SS $(call flow_stage,flow/amo_slice/views.tcl,$(SLICE_DIR)/views_ss.log)
	FLOW_VIEW_CORNER=TT $(call flow_stage,flow/amo_slice/views.tcl,$(SLICE_DIR)/views_tt.log)
	FLOW_VIEW_CORNER=FF $(call flow_stage,flow/amo_slice/views.tcl,$(SLICE_DIR)/views_ff.log)
	@touch $@

# top, which starts again whenever the slice's views or chains change
$(TOP_DIR)/floorplan.sum: $(SLICE_DIR)/views.done FORCE | $(TOP_DIR)/synth.v
	$(call flow_stamp,$(TOP_DIR)/synth.v constraints/amo_top.sdc $(SLICE_DIR)/amo_slice.lef $(SLICE_DIR)/amo_slice_ss.lib $(SLICE_DIR)/amo_slice_ff.lib $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/floorplan.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call flow_stage,flow/amo_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/power.sum: $(TOP_DIR)/floorplan.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/power.tcl)

$(TOP_DIR)/power.odb: $(TOP_DIR)/power.sum | $(TOP_DIR)/floorplan.odb
	$(call flow_stage,flow/amo_top/power.tcl,$(TOP_DIR)/power.log)

$(TOP_DIR)/place.sum: $(TOP_DIR)/power.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc $(SLICE_DIR)/scan_chains.json $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/place.tcl flow/amo_top/scan.tcl)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sum | $(TOP_DIR)/power.odb
	$(call flow_stage,flow/amo_top/place.tcl,$(TOP_DIR)/place.log)

# pictures of the placed levels
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SLICE_LEFS := $(CELL_LEFS) $(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeram_32x46,$(PLATFORM_LEF)/$(macro).lef)
TOP_LEFS := $(CELL_LEFS) $(SLICE_DIR)/amo_slice.lef

pictures: $(SLICE_DIR)/placed.png $(TOP_DIR)/placed.png
routed-picture: $(SLICE_DIR)/routed.png

$(SLICE_DIR)/placed.png: $(SLICE_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE_DIR)/placed.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) scripts/picture.tcl > $(SLICE_DIR)/picture.log 2>&1

$(SLICE_DIR)/routed.png: $(SLICE_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DETAIL=1 PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(SLICE_DIR)/final.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) scripts/picture.tcl > $(SLICE_DIR)/routed_picture.log 2>&1

$(TOP_DIR)/placed.png: $(TOP_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/placed.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) scripts/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# placement checks against the floorplan and scan targets, each also seen to
# fail on a spoiled copy
check-placement: $(SLICE_DIR)/place.odb $(TOP_DIR)/place.odb
	python3 scripts/check_placement.py amo_slice $(SLICE_DIR)/placed.def --self-test
	python3 scripts/check_placement.py amo_top $(TOP_DIR)/placed.def --slice-def $(SLICE_DIR)/placed.def --self-test

# the top's back end, kept in a file of its own
ifneq ($(wildcard flow/top_back.mk),)
include flow/top_back.mk
endif
