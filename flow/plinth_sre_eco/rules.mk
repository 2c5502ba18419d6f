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

# routing of the changed nets in a scratch session, spliced into the edited DEF
$(eval $(call content_stamp,$(ECO)/route.sum,$(ECO)/edit.sum flow/plinth_sre_eco/route.tcl scripts/def_splice.py,threads=$(THREADS)))

$(ECO)/spliced.def: $(ECO)/route.sum | $(ECO)/edit.odb
	@echo "eco: routing of the changed nets"
	$(eco_env) $(call run_layout,flow/plinth_sre_eco/route.tcl,$(ECO)/route.log)
	python3 scripts/def_splice.py $(ECO)/edit.def $(ECO)/scratch.def $(ECO)/changed_nets.txt $@ > $(ECO)/splice.log
	tail -1 $(ECO)/splice.log

# final files
$(eval $(call content_stamp,$(ECO)/7_final.sum,$(ECO)/route.sum flow/plinth_sre_eco/finish.tcl,threads=$(THREADS)))

$(ECO)/7_final.odb: $(ECO)/7_final.sum | $(ECO)/spliced.def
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
eco-route: $(ECO)/spliced.def
eco-final: $(ECO)/7_final.odb
eco-gds: $(ECO)/final.gds eco-synth

# frozen check of the ECO database ahead of its full sign-off
eco-frozen: eco-gds
	signoff run -j $(SIGNOFF_JOBS) signoff/plinth_sre_eco.toml --only frozen --out build/signoff/eco_frozen

eco-signoff: eco-gds top-signoff
	signoff run -j $(SIGNOFF_JOBS) signoff/plinth_sre_eco.toml $(SIGNOFF_ARGS)

SIGNOFF_TARGETS += eco-signoff
