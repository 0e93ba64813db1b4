TOP_THREADS ?= 6
PYTHON_EXE ?= python3
TOP_CLOCK_HOOK ?= tools/hooks/top_clock.tcl
TOP_ROUTE_HOOK ?= tools/hooks/top_route.tcl
TOP_FINISH_HOOK ?= tools/hooks/top_finish.tcl

.PHONY: route-top top-picture bumps

route-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/routed.png

define top_stage
FLOW_THREADS=$(TOP_THREADS) $(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); rm -f $@; exit 1; }
endef

# the ECO's repair and route ran on four threads in run 11
TOP_ECO_THREADS ?= 4
define eco_stage
FLOW_THREADS=$(TOP_ECO_THREADS) $(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); rm -f $@; exit 1; }
endef

# clock tree, balanced against the slices' own insertion delay
$(TOP_DIR)/clock.sum: $(TOP_DIR)/place.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc /opt/signoff/sdc.tcl $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/clock.tcl $(TOP_CLOCK_HOOK))

$(TOP_DIR)/clock.odb: $(TOP_DIR)/clock.sum | $(TOP_DIR)/place.odb
	FLOW_CLOCK_HOOK=$(TOP_CLOCK_HOOK) $(call top_stage,flow/amo_top/clock.tcl,$(TOP_DIR)/clock.log)

# global route, judged before the detailed route starts
$(TOP_DIR)/global_route.sum: $(TOP_DIR)/clock.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/route.tcl $(TOP_ROUTE_HOOK))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.sum | $(TOP_DIR)/clock.odb
	FLOW_ROUTE_STEP=global FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call top_stage,flow/amo_top/route.tcl,$(TOP_DIR)/global_route.log)

$(TOP_DIR)/route.sum: $(TOP_DIR)/global_route.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/route.tcl $(TOP_ROUTE_HOOK))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum | $(TOP_DIR)/global_route.odb
	FLOW_ROUTE_STEP=detailed FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call top_stage,flow/amo_top/route.tcl,$(TOP_DIR)/route.log)

# timing mended on the routed database: extraction in a session of its own,
# then the repair, then up to four rounds of the same for the slew and hold
# of the nets routed anew, since a net routed again can detour round the spine
$(TOP_DIR)/eco.sum: $(TOP_DIR)/route.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/eco.tcl $(TOP_ROUTE_HOOK))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sum | $(TOP_DIR)/route.odb
	FLOW_ECO_STEP=measure FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call top_stage,flow/amo_top/eco.tcl,$(TOP_DIR)/eco_measure.log)
	FLOW_ECO_STEP=repair FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call eco_stage,flow/amo_top/eco.tcl,$(TOP_DIR)/eco.log)
	for round in 1 2 3 4; do \
	  FLOW_ECO_STEP=measure FLOW_ECO_FROM=eco FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call top_stage,flow/amo_top/eco.tcl,$(TOP_DIR)/eco_touchup_measure_$$round.log); \
	  FLOW_ECO_STEP=touchup FLOW_ECO_FROM=eco FLOW_ROUTE_HOOK=$(TOP_ROUTE_HOOK) $(call eco_stage,flow/amo_top/eco.tcl,$(TOP_DIR)/eco_touchup_$$round.log); \
	  if grep -q "^eco: nothing to touch up" $(TOP_DIR)/eco_touchup_$$round.log; then break; fi; \
	done

# fill, final database and DEF, with its own timing
$(TOP_DIR)/final.sum: $(TOP_DIR)/eco.sum FORCE
	$(call flow_stamp,$< constraints/amo_top.sdc $(FLOW_LIB) flow/amo_top/setup.tcl flow/amo_top/finish.tcl $(TOP_FINISH_HOOK))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum | $(TOP_DIR)/eco.odb
	FLOW_FINISH_HOOK=$(TOP_FINISH_HOOK) $(call top_stage,flow/amo_top/finish.tcl,$(TOP_DIR)/finish.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
	@test -s $@

# GDS with the cells' and the routed slice's layouts merged in
$(TOP_DIR)/gds.sum: $(TOP_DIR)/final.sum FORCE
	$(call flow_stamp,$< $(SLICE_DIR)/final.gds scripts/def2gds.py)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sum | $(TOP_DIR)/final.def
	$(PYTHON_EXE) scripts/def2gds.py --def $(TOP_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(TOP_LEFS)) --gds $(CELL_GDS) $(SLICE_DIR)/final.gds --allow-empty 'fake.*' -o $@ > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; rm -f $@; exit 1; }

top-picture: $(TOP_DIR)/routed.png

$(TOP_DIR)/routed.png: $(TOP_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DETAIL=1 PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(LAYOUT_VIEWER) scripts/picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1

# supply bumps for the sign-off's drop analysis, from the final M9 straps
bumps: $(TOP_DIR)/final.def
	$(PYTHON_EXE) scripts/bumps.py $< -o signoff/amo_top.bumps.toml --map doc/pins/amo_top_bumps.csv
