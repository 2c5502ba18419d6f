# ECO 1 of the top: empty bitmaps dropped, metal-only on the base's routed database

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/empty_bitmap.patch
ECO_COPIED = $(sort $(wildcard rtl/*.sv model/*.sv model/sram/*) tb/plinth_sre_tb.sv designs/plinth_sre.json)

# patched copy of the RTL, model and bench
# The checkout's own files stay as the lock holds them; the patch applies to a copy.
$(eval $(call content_stamp,$(ECO)/src.sum,$(ECO_COPIED) $(ECO_PATCH) scripts/eco_design.py,))

$(ECO)/plinth_sre.json: $(ECO)/src.sum
	@echo "eco: patched copy"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --forward --batch --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/designs/plinth_sre.json $(ECO_SRC) $@

.PHONY: eco-source
eco-source: $(ECO)/plinth_sre.json

# session settings of every ECO stage
eco_env = BLOCK_DIR=$(ECO) BLOCK_MACROS='$(TOP_MACROS)' BLOCK_SDC=constraints/plinth_sre/func.sdc LANE_VIEWS=$(LANE_VIEWS) \
  ECO_BASE_DIR=$(TOP)

# synthesis of the patched RTL, for the equivalence proofs
ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter-out rtl/sre_lane.sv,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))))
$(eval $(call content_stamp,$(ECO)/1_synth.sum,$(ECO)/src.sum tools/synth.tcl $(TOP_SDCS) $(LANE_VIEWS)/sre_lane_slow.lib,leak_price=$(TOP_LEAK_PRICE) gate_min_bits=$(TOP_GATE_MIN_BITS) gate_max_bits=$(TOP_GATE_MAX_BITS)))

$(ECO)/synth/1_synth.v: $(ECO)/1_synth.sum | $(ECO)/plinth_sre.json
	@echo "eco: synthesis of the patched RTL"
	SYNTH_TOP=plinth_sre SYNTH_OUT=$(ECO)/synth SYNTH_SOURCES='$(ECO_RTL)' SYNTH_SDC=constraints/plinth_sre/func.sdc \
	SYNTH_CELL_LIBS='$(SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(call macro_libs,$(TOP_MACROS)) $(LANE_VIEWS)/sre_lane_slow.lib' \
	SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_GATE_MIN_BITS=$(TOP_GATE_MIN_BITS) SYNTH_GATE_MAX_BITS=$(TOP_GATE_MAX_BITS) $(SYNTHESIZE) > $(ECO)/1_synth.log 2>&1 || { tail -20 $(ECO)/1_synth.log; exit 1; }
	cp $(ECO)/synth/synth.v $@

# plan of the netlist edit, from the base's routed netlist
$(eval $(call content_stamp,$(ECO)/plan.sum,$(TOP)/7_final.sum scripts/eco_plan.py scripts/eco_netlist.py,))

$(ECO)/plan.json: $(ECO)/plan.sum | $(TOP)/7_final.odb
	@echo "eco: plan"
	python3 scripts/eco_plan.py $(TOP)/final.v $@ $(SLOW_CELL_LIBS) > $(ECO)/plan.log 2>&1 || { tail $(ECO)/plan.log; exit 1; }
	cat $(ECO)/plan.log

# netlist edit on the base's routed database
$(eval $(call content_stamp,$(ECO)/edit.sum,$(ECO)/plan.sum flow/plinth_sre_eco/edit.tcl flow/lib/platform.tcl flow/lib/stage.tcl \
  flow/plinth_sre/setup.tcl $(LAYOUT_HOOKS),threads=$(THREADS)))

$(ECO)/edit.odb: $(ECO)/edit.sum | $(ECO)/plan.json
	@echo "eco: netlist edit"
	$(eco_env) $(call run_layout,flow/plinth_sre_eco/edit.tcl,$(ECO)/edit.log)

# routing of the changed nets in a scratch session, their wiring written out as path lines
$(eval $(call content_stamp,$(ECO)/route.sum,$(ECO)/edit.sum flow/plinth_sre_eco/route.tcl scripts/def_wires.py,threads=$(THREADS)))

$(ECO)/wires.txt: $(ECO)/route.sum | $(ECO)/edit.odb
	@echo "eco: routing of the changed nets"
	$(eco_env) $(call run_layout,flow/plinth_sre_eco/route.tcl,$(ECO)/route.log)
	python3 scripts/def_wires.py $(ECO)/scratch.def $(ECO)/changed_nets.txt $@ > $(ECO)/wires.log
	tail -1 $(ECO)/wires.log

# final files
$(eval $(call content_stamp,$(ECO)/7_final.sum,$(ECO)/route.sum flow/plinth_sre_eco/finish.tcl,threads=$(THREADS)))

$(ECO)/7_final.odb: $(ECO)/7_final.sum | $(ECO)/wires.txt
	@echo "eco: final files"
	$(eco_env) $(call run_layout,flow/plinth_sre_eco/finish.tcl,$(ECO)/7_final.log)
	cp $(ECO)/7_final.def $(ECO)/final.def
	cp $(ECO)/7_final.v $(ECO)/final.v

# merged layout
$(eval $(call content_stamp,$(ECO)/8_gds.sum,$(ECO)/7_final.sum flow/lib/merge_gds.py $(LANE_GDS),$(TOP_CELL_GDS)))

$(ECO)/final.gds: $(ECO)/8_gds.sum | $(ECO)/7_final.odb
	@echo "eco: GDS"
	klayout -zz -r flow/lib/merge_gds.py -rd design=plinth_sre -rd def_file=$(ECO)/7_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TOP_LEFS)' \
	  -rd cell_layouts='$(TOP_CELL_GDS) $(LANE_GDS)' -rd allow_empty='fakeram.*' \
	  > $(ECO)/8_gds.log 2>&1 || { tail $(ECO)/8_gds.log; exit 1; }
	tail -1 $(ECO)/8_gds.log

.PHONY: eco-synth eco-plan eco-edit eco-route eco-final eco-gds eco-frozen eco-signoff
eco-synth: $(ECO)/synth/1_synth.v
eco-plan: $(ECO)/plan.json
eco-edit: $(ECO)/edit.odb
eco-route: $(ECO)/wires.txt
eco-final: $(ECO)/7_final.odb
eco-gds: $(ECO)/final.gds eco-synth

# frozen check of the ECO database ahead of its full sign-off
eco-frozen: eco-gds
	signoff run -j $(SIGNOFF_JOBS) signoff/plinth_sre_eco.toml --only frozen --out build/signoff/eco_frozen

eco-signoff: eco-gds top-signoff
	$(MAKE) handoff-eco
	signoff run -j $(SIGNOFF_JOBS) signoff/plinth_sre_eco.toml $(SIGNOFF_ARGS)

SIGNOFF_TARGETS += eco-signoff

# hand-off of the ECO'd top
# Its files keep the top's names and stand beside the base's in folders of their own. Abstract and pin files are
# written again from the ECO database, and sign-off holds them equal to the base's.
HANDOFF_ECO = $(HANDOFF)/plinth_sre_eco
HANDOFF_ECO_VIEWS = $(HANDOFF)/views/plinth_sre_eco
HANDOFF_ECO_WORK = $(HANDOFF_WORK)/plinth_sre_eco
HANDOFF_ECO_FILES = $(HANDOFF_ECO)/plinth_sre.gds $(HANDOFF_ECO)/plinth_sre.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO)/plinth_sre_$(corner).spef) \
  $(HANDOFF_ECO_VIEWS)/plinth_sre.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_VIEWS)/plinth_sre_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ECO_VIEWS)/plinth_sre_$(mode).sdc)
HANDOFF_ECO_INPUTS = $(ECO)/7_final.odb $(ECO)/7_final.def $(ECO)/7_final.v $(ECO)/final.gds $(LANE)/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/sre_lane_$(corner).lib)

$(HANDOFF_ECO_WORK)/plinth_sre.sum: FORCE
	$(call handoff_stamp,$(HANDOFF_ECO_INPUTS),$(HANDOFF_SCRIPTS) flow/lib/scan.tcl flow/plinth_sre/setup.tcl \
	  flow/plinth_sre/views.tcl scripts/check_gds_lanes.py $(TOP_SDCS))

$(HANDOFF_ECO)/plinth_sre.gds: $(HANDOFF_ECO_WORK)/plinth_sre.sum
	@mkdir -p $(@D)
	klayout -zz -r scripts/check_gds_lanes.py -rd top_gds=$(ECO)/final.gds -rd lane_gds=$(LANE)/final.gds -rd lane=sre_lane \
	  -rd placements=$(HANDOFF_LANE_COUNT) > $(HANDOFF_ECO_WORK)/plinth_sre.gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_ECO_WORK)/plinth_sre.gds.log; exit $$status
	cp $(ECO)/final.gds $@

$(HANDOFF_ECO)/plinth_sre.v: $(HANDOFF_ECO_WORK)/plinth_sre.sum
	@mkdir -p $(@D)
	cp $(ECO)/7_final.v $@

$(HANDOFF_ECO)/plinth_sre_%.spef: $(HANDOFF_ECO_WORK)/plinth_sre.sum
	@mkdir -p $(@D)
	$(call handoff_spef,$(ECO)/7_final.def,$(TOP_LEFS),$@,$(HANDOFF_ECO_WORK)/plinth_sre_$*.spef.log)

$(HANDOFF_ECO_WORK)/plinth_sre_%.lib: $(HANDOFF_ECO_WORK)/plinth_sre.sum $(HANDOFF_ECO)/plinth_sre_%.spef \
  $(HANDOFF)/views/sre_lane/sre_lane_%.lib
	$(eco_env) FLOW_CORNERS=$* VIEW_DIR=$(HANDOFF_ECO_WORK) VIEW_SPEF=$(HANDOFF_ECO)/plinth_sre_$*.spef \
	  VIEW_LANE_MODELS=$(HANDOFF)/views/sre_lane \
	  $(call handoff_session,flow/plinth_sre/views.tcl,$(HANDOFF_ECO_WORK)/plinth_sre_$*.lib.log,views)

$(HANDOFF_ECO_WORK)/plinth_sre.lef: $(HANDOFF_ECO_WORK)/plinth_sre_slow.lib
	test -s $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_WORK)/plinth_sre_$(corner).lib)

$(HANDOFF_ECO_VIEWS)/plinth_sre.lef: $(HANDOFF_ECO_WORK)/plinth_sre.lef
	@mkdir -p $(@D)
	python3 scripts/handoff_view.py --header 'plinth_sre abstract, generated by flow/plinth_sre/views.tcl from the routed top' $< $@

$(HANDOFF_ECO_VIEWS)/plinth_sre_%.lib: $(HANDOFF_ECO_WORK)/plinth_sre_%.lib
	@mkdir -p $(@D)
	python3 scripts/handoff_view.py --header 'plinth_sre timing model at the $* corner after ECO 1, generated by flow/plinth_sre/views.tcl from the routed ECO top' $< $@

$(HANDOFF_ECO_VIEWS)/plinth_sre_%.sdc: $(HANDOFF_ECO_WORK)/plinth_sre.sum $(HANDOFF_ECO)/plinth_sre.v \
  $(HANDOFF)/views/sre_lane/sre_lane_slow.lib $(HANDOFF)/views/sre_lane/sre_lane_fast.lib
	@mkdir -p $(HANDOFF_ECO_WORK)
	$(eco_env) BLOCK_SDC=constraints/plinth_sre/$*.sdc SDC_LEVEL=plinth_sre SDC_OUT=$(HANDOFF_ECO_WORK)/plinth_sre_$*.written.sdc \
	  $(call handoff_session,scripts/write_sdc.tcl,$(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc.log,sdc)
	python3 scripts/handoff_view.py \
	  --header 'plinth_sre constraints in mode $*, generated by scripts/write_sdc.tcl from constraints/plinth_sre/$*.sdc' \
	  $(HANDOFF_ECO_WORK)/plinth_sre_$*.written.sdc $(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc
	mv $(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc $@.check
	CHECK_SDC=$@.check CHECK_TOP=plinth_sre CHECK_NETLIST=$(HANDOFF_ECO)/plinth_sre.v \
	  CHECK_LIBS='$(SLOW_CELL_LIBS) $(HANDOFF_TOP_MACRO_LIBS) $(HANDOFF)/views/sre_lane/sre_lane_slow.lib' \
	  $(HANDOFF_STA) -no_splash -exit scripts/check_sdc.tcl > $(HANDOFF_ECO_WORK)/plinth_sre_$*.slow.check.log 2>&1 \
	  || { tail -20 $(HANDOFF_ECO_WORK)/plinth_sre_$*.slow.check.log; exit 1; }
	CHECK_SDC=$@.check CHECK_TOP=plinth_sre CHECK_NETLIST=$(HANDOFF_ECO)/plinth_sre.v \
	  CHECK_LIBS='$(FAST_CELL_LIBS) $(HANDOFF_TOP_MACRO_LIBS) $(HANDOFF)/views/sre_lane/sre_lane_fast.lib' \
	  $(HANDOFF_STA) -no_splash -exit scripts/check_sdc.tcl > $(HANDOFF_ECO_WORK)/plinth_sre_$*.fast.check.log 2>&1 \
	  || { tail -20 $(HANDOFF_ECO_WORK)/plinth_sre_$*.fast.check.log; exit 1; }
	mv $@.check $@

.PHONY: handoff-eco
handoff-eco: $(HANDOFF_ECO_FILES)
	python3 scripts/check_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF_ECO_VIEWS)/plinth_sre_$(corner).lib)
	python3 scripts/pin_order.py --design plinth_sre --def $(ECO)/7_final.def --out $(HANDOFF_ECO_VIEWS)

# project checks on the ECO netlist and parasitics
ECO_SIGNOFF = $(SIGNOFF_DIR)/plinth_sre_eco
ECO_CHECK_VARS = CHECKS=build/checks_eco \
  XPROP_TOP_NETLIST=$(ECO)/synth/1_synth.v XPROP_REPLACE='rtl/sre_ingress.sv=$(ECO_SRC)/rtl/sre_ingress.sv' \
  BIST_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v BIST_RECORD=build/checks_eco/bist_record.rst \
  TOP_FINAL_NETLIST=$(ECO_SIGNOFF)/layout/final.v TOP_FIGURE_DEF=$(ECO_SIGNOFF)/layout/final.def \
  FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
  READ_PATH_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v READ_PATH_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef \
  PIN_TOP_DEF=$(ECO)/7_final.def \
  MODEL_SLOW_LIB=$(HANDOFF_ECO_VIEWS)/plinth_sre_slow.lib MODEL_FAST_LIB=$(HANDOFF_ECO_VIEWS)/plinth_sre_fast.lib

.PHONY: eco-checks
eco-checks:
	$(MAKE) -k $(SIGNOFF_CHECKS) $(ECO_CHECK_VARS)
