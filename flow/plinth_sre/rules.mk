# Top flow

TOP = build/top_flow
TOP_MACROS = fakeram7_256x34
LANE_VIEWS ?= build/lane_flow/views
TOP_MODES = func bist shift
TOP_SDCS = $(foreach mode,$(TOP_MODES),constraints/plinth_sre/$(mode).sdc) \
  constraints/plinth_sre/mission.sdc constraints/plinth_sre/common.sdc

# sources
# The top's design file lists all RTL. The lane's own file is left out, so that the lane stays a library cell
# of its timing view.
TOP_DESIGN = designs/plinth_sre.json
TOP_RTL ?= $(filter-out rtl/sre_lane.sv,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))

# session settings of every top stage
top_env = BLOCK_DIR=$(TOP) BLOCK_MACROS='$(TOP_MACROS)' BLOCK_SDC=constraints/plinth_sre/func.sdc LANE_VIEWS=$(LANE_VIEWS)

# synthesis
TOP_LEAK_PRICE ?= 0.04
TOP_GATE_MIN_BITS ?= 8
TOP_GATE_MAX_BITS ?= 32
$(eval $(call content_stamp,$(TOP)/1_synth.sum,$(TOP_RTL) tools/synth.tcl $(TOP_SDCS) $(LANE_VIEWS)/sre_lane_slow.lib,leak_price=$(TOP_LEAK_PRICE) gate_min_bits=$(TOP_GATE_MIN_BITS) gate_max_bits=$(TOP_GATE_MAX_BITS) core_period=$(FLOW_CORE_PERIOD_PS)))

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	@echo "top: synthesis"
	SYNTH_TOP=plinth_sre SYNTH_OUT=$(TOP)/synth SYNTH_SOURCES='$(TOP_RTL)' SYNTH_SDC=constraints/plinth_sre/func.sdc \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/sre_lane_slow.lib' \
	SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_GATE_MIN_BITS=$(TOP_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(TOP_GATE_MAX_BITS) $(SYNTHESIZE) > $(TOP)/1_synth.log 2>&1 || { tail -20 $(TOP)/1_synth.log; exit 1; }
	python3 scripts/vt_share.py $(TOP)/synth/synth.v 25
	cp $(TOP)/synth/synth.v $@

# floorplan, power grid, pins and scan flops
$(eval $(call content_stamp,$(TOP)/2_floorplan.sum,$(TOP)/1_synth.sum $(LANE_VIEWS)/sre_lane.lef \
  $(foreach corner,slow fast typical,$(LANE_VIEWS)/sre_lane_$(corner).lib) flow/lib/platform.tcl \
  flow/lib/stage.tcl flow/lib/scan.tcl $(LAYOUT_HOOKS) scripts/extract_spef.tcl flow/plinth_sre/setup.tcl flow/plinth_sre/floorplan.tcl flow/plinth_sre/pdn.tcl,threads=$(THREADS)))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum | $(TOP)/1_synth.v
	@echo "top: floorplan"
	$(top_env) $(call run_layout,flow/plinth_sre/floorplan.tcl,$(TOP)/2_floorplan.log)

# placement and scan stitching
$(eval $(call content_stamp,$(TOP)/3_place.sum,$(TOP)/2_floorplan.sum flow/plinth_sre/place.tcl flow/lib/spares.tcl flow/plinth_sre/spares.tcl,threads=$(THREADS)))

$(TOP)/3_place.odb: $(TOP)/3_place.sum | $(TOP)/2_floorplan.odb
	@echo "top: placement"
	$(top_env) $(call run_layout,flow/plinth_sre/place.tcl,$(TOP)/3_place.log)

$(TOP)/3_place.def: $(TOP)/3_place.odb

# clock tree
$(eval $(call content_stamp,$(TOP)/4_cts.sum,$(TOP)/3_place.sum flow/plinth_sre/cts.tcl flow/plinth_sre/margins.tcl \
  $(foreach corner,slow fast,$(LANE_VIEWS)/tree/sre_lane_$(corner).lib),threads=$(THREADS)))

$(TOP)/4_cts.odb: $(TOP)/4_cts.sum | $(TOP)/3_place.odb
	@echo "top: clock tree"
	$(top_env) $(call run_layout,flow/plinth_sre/cts.tcl,$(TOP)/4_cts.log)

# global route
$(eval $(call content_stamp,$(TOP)/5_grt.sum,$(TOP)/4_cts.sum flow/plinth_sre/grt.tcl,threads=$(THREADS)))

$(TOP)/5_grt.odb: $(TOP)/5_grt.sum | $(TOP)/4_cts.odb
	@echo "top: global route"
	$(top_env) $(call run_layout,flow/plinth_sre/grt.tcl,$(TOP)/5_grt.log)

# detailed route
$(eval $(call content_stamp,$(TOP)/6_route.sum,$(TOP)/5_grt.sum flow/plinth_sre/route.tcl \
  $(foreach corner,slow fast,$(LANE_VIEWS)/sre_lane_$(corner).latency),threads=$(THREADS)))

$(TOP)/6_route.odb: $(TOP)/6_route.sum | $(TOP)/5_grt.odb
	@echo "top: detailed route"
	$(top_env) $(call run_layout,flow/plinth_sre/route.tcl,$(TOP)/6_route.log)

# hold ECO on the routed layout
$(eval $(call content_stamp,$(TOP)/6_hold.sum,$(TOP)/6_route.sum flow/plinth_sre/hold_eco.tcl,threads=$(THREADS)))

$(TOP)/6_hold.odb: $(TOP)/6_hold.sum | $(TOP)/6_route.odb
	@echo "top: hold ECO"
	$(top_env) $(call run_layout,flow/plinth_sre/hold_eco.tcl,$(TOP)/6_hold.log)

# fill and final files
$(eval $(call content_stamp,$(TOP)/7_final.sum,$(TOP)/6_hold.sum flow/plinth_sre/finish.tcl,threads=$(THREADS)))

$(TOP)/7_final.odb: $(TOP)/7_final.sum | $(TOP)/6_hold.odb
	@echo "top: fill and final files"
	$(top_env) $(call run_layout,flow/plinth_sre/finish.tcl,$(TOP)/7_final.log)
	cp $(TOP)/7_final.def $(TOP)/final.def
	cp $(TOP)/7_final.v $(TOP)/final.v

# merged layout
# The lane's own layout goes in whole. The SRAM macros are abstracts without a layout, so they stay empty
# cells in the GDS.
LANE_GDS ?= build/lane_flow/sre_lane/final.gds
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(call macro_lefs,$(TOP_MACROS)) $(LANE_VIEWS)/sre_lane.lef
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call content_stamp,$(TOP)/8_gds.sum,$(TOP)/7_final.sum flow/lib/merge_gds.py $(LANE_GDS),$(TOP_CELL_GDS)))

$(TOP)/final.gds: $(TOP)/8_gds.sum | $(TOP)/7_final.odb
	@echo "top: GDS"
	klayout -zz -r flow/lib/merge_gds.py -rd design=plinth_sre -rd def_file=$(TOP)/7_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TOP_LEFS)' \
	  -rd cell_layouts='$(TOP_CELL_GDS) $(LANE_GDS)' -rd allow_empty='fakeram.*' \
	  > $(TOP)/8_gds.log 2>&1 || { tail $(TOP)/8_gds.log; exit 1; }
	tail -1 $(TOP)/8_gds.log

# picture
TOP_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(call macro_lefs,$(TOP_MACROS)) $(LANE_VIEWS)/sre_lane.lef

$(TOP)/%.png: $(TOP)/%.def flow/plinth_sre/image.tcl
	TOP_LEFS='$(TOP_PICTURE_LEFS)' TOP_DEF=$< QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/plinth_sre/image.tcl > $(TOP)/$*.png.log 2>&1

$(TOP)/7_final.def: $(TOP)/7_final.odb

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-hold top-final top-gds top-picture
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_grt.odb
top-route: $(TOP)/6_route.odb
top-hold: $(TOP)/6_hold.odb
top-final: $(TOP)/7_final.odb
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/3_place.png $(TOP)/7_final.png

# sign-off runs
.PHONY: top-early top-signoff top-signoff-1g
top-early: $(TOP)/3_place.odb
	$(call signoff_run,plinth_sre,900m,-j $(THREADS) --early $(TOP)/3_place.def)
	$(call signoff_run,plinth_sre,1g,-j $(THREADS) --early $(TOP)/3_place.def)

# The top's power, IR and levels checks read the whole run of the lane at the same grade, which must have ended
# first.
top-signoff: signoff-views lane-signoff
	$(call signoff_run,plinth_sre,900m,-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

top-signoff-1g: signoff-views lane-signoff-1g
	$(call signoff_run,plinth_sre,1g,-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))

CI_TARGETS += top-early
SIGNOFF_TARGETS += top-signoff top-signoff-1g
