# Metal-only ECO of the top: the method
# An ECO changes the connections of spare cells on the base's routed top and the wiring of their nets, and
# nothing else. It is given by an edit list, a JSON file such as eco/spare_reuse_demo.json, whose form
# scripts/eco_plan.py describes. None of these targets is part of all, ci or signoff; each one needs ECO_EDITS:
#   make eco-gds ECO_EDITS=eco/NAME.json
# runs plan, edit, route, final files and GDS on the base top of this build. ECO_BASE_DB and ECO_BASE_NETLIST name
# another routed base, and ECO_SKIP_USED=0 lets the edit take spares that an earlier ECO used (for the check
# alone). doc/integration.rst, section Metal-only ECO, gives the steps and the sign-off that an ECO needs.

ECO ?= build/eco
ECO_EDITS ?=
ECO_BASE_DB ?= $(TOP)/7_final.odb
ECO_BASE_NETLIST ?= $(TOP)/final.v
ECO_SKIP_USED ?= 1

# session settings of every ECO stage
eco_env = BLOCK_DIR=$(ECO) BLOCK_MACROS='$(TOP_MACROS)' BLOCK_SDC=constraints/plinth_sre/func.sdc LANE_VIEWS=$(LANE_VIEWS) \
  ECO_BASE_DB=$(ECO_BASE_DB) ECO_SKIP_USED=$(ECO_SKIP_USED)
eco_need_edits = @test -n '$(ECO_EDITS)' || { echo "eco: set ECO_EDITS to the ECO's edit list (see scripts/eco_plan.py)"; exit 1; }

# plan of the netlist edit: the edit list checked against the base's routed netlist, which the base's
# finish stage writes with its database
$(eval $(call content_stamp,$(ECO)/plan.sum,$(ECO_BASE_DB) $(ECO_EDITS) scripts/eco_plan.py scripts/eco_netlist.py flow/lib/spares.tcl,))

$(ECO)/plan.json: $(ECO)/plan.sum | $(ECO_BASE_DB)
	$(eco_need_edits)
	@echo "eco: plan"
	python3 scripts/eco_plan.py $(ECO_BASE_NETLIST) $(ECO_EDITS) $@ $(SLOW_CELL_LIBS) > $(ECO)/plan.log 2>&1 || { tail $(ECO)/plan.log; exit 1; }
	cat $(ECO)/plan.log

# netlist edit on the base's routed database
$(eval $(call content_stamp,$(ECO)/edit.sum,$(ECO)/plan.sum flow/plinth_sre_eco/edit.tcl flow/lib/spare_use.tcl \
  flow/lib/platform.tcl flow/lib/stage.tcl flow/plinth_sre/setup.tcl $(LAYOUT_HOOKS),threads=$(THREADS) skip_used=$(ECO_SKIP_USED)))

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

.PHONY: eco-plan eco-edit eco-route eco-final eco-gds
eco-plan: $(ECO)/plan.json
eco-edit: $(ECO)/edit.odb
eco-route: $(ECO)/wires.txt
eco-final: $(ECO)/7_final.odb
eco-gds: $(ECO)/final.gds

# Spare skip check (make eco-spare-reuse)
# Makes ECO 1's four edits again on release 1.2's ECO'd top, copied from ECO_REUSE_FROM, whose 11 spares they
# used first, and picks the spares alone (ECO_SELECT_ONLY=1). With the skip on, the edit stage must find the 11
# spares in use and take none of them; with ECO_SKIP_USED=0 the same check must fail. Run record
# runs/eco_spare_reuse.rst.
ECO_REUSE = build/eco_reuse
ECO_REUSE_FROM ?= /var/cache/plinth/rel12
ECO_REUSE_EDITS = eco/spare_reuse_demo.json
eco_reuse_env = BLOCK_MACROS='$(TOP_MACROS)' BLOCK_SDC=constraints/plinth_sre/func.sdc LANE_VIEWS=$(ECO_REUSE)/base/views \
  ECO_BASE_DB=$(ECO_REUSE)/base/7_final.odb ECO_SELECT_ONLY=1

.PHONY: eco-spare-reuse
eco-spare-reuse:
	rm -rf $(ECO_REUSE)
	mkdir -p $(ECO_REUSE)/base/views $(ECO_REUSE)/skip $(ECO_REUSE)/noskip
	cp $(ECO_REUSE_FROM)/eco/7_final.odb $(ECO_REUSE_FROM)/eco/7_final.v $(ECO_REUSE_FROM)/eco/edits.csv $(ECO_REUSE)/base/
	cp $(ECO_REUSE_FROM)/lane_flow/views/sre_lane.lef $(ECO_REUSE_FROM)/lane_flow/views/sre_lane_*.lib $(ECO_REUSE)/base/views/
	python3 scripts/eco_plan.py $(ECO_REUSE)/base/7_final.v $(ECO_REUSE_EDITS) $(ECO_REUSE)/skip/plan.json $(SLOW_CELL_LIBS)
	cp $(ECO_REUSE)/skip/plan.json $(ECO_REUSE)/skip/plan.tcl $(ECO_REUSE)/noskip/
	$(eco_reuse_env) BLOCK_DIR=$(ECO_REUSE)/skip ECO_SKIP_USED=1 \
	  $(call run_layout,flow/plinth_sre_eco/edit.tcl,$(ECO_REUSE)/skip/edit.log) > /dev/null
	grep '^eco:' $(ECO_REUSE)/skip/edit.log
	python3 scripts/eco_spare_check.py $(ECO_REUSE)/base/edits.csv $(ECO_REUSE)/skip/spares_in_use.txt $(ECO_REUSE)/skip/edits.csv
	$(eco_reuse_env) BLOCK_DIR=$(ECO_REUSE)/noskip ECO_SKIP_USED=0 \
	  $(call run_layout,flow/plinth_sre_eco/edit.tcl,$(ECO_REUSE)/noskip/edit.log) > /dev/null
	grep '^eco:' $(ECO_REUSE)/noskip/edit.log
	if python3 scripts/eco_spare_check.py $(ECO_REUSE)/base/edits.csv $(ECO_REUSE)/noskip/spares_in_use.txt \
	  $(ECO_REUSE)/noskip/edits.csv; then echo "eco-spare-reuse: the check passed with the skip off"; exit 1; fi
	@echo "eco-spare-reuse: the skip keeps every used spare, and the check fails without it"

# hand-off of the ECO'd top (make handoff-eco)
# Its files keep the top's names and stand beside the base's in folders of their own, with the constraints written
# for each grade and mode as the base's are (plinth_sre_MODE_GRADE.sdc). Abstract and pin files are
# written again from the ECO database, and sign-off holds them equal to the base's.
HANDOFF_ECO = $(HANDOFF)/plinth_sre_eco
HANDOFF_ECO_VIEWS = $(HANDOFF)/views/plinth_sre_eco
HANDOFF_ECO_WORK = $(HANDOFF_WORK)/plinth_sre_eco
HANDOFF_ECO_FILES = $(HANDOFF_ECO)/plinth_sre.gds $(HANDOFF_ECO)/plinth_sre.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO)/plinth_sre_$(corner).spef) \
  $(HANDOFF_ECO_VIEWS)/plinth_sre.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ECO_VIEWS)/plinth_sre_$(corner).lib) \
  $(foreach grade,$(SIGNOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ECO_VIEWS)/plinth_sre_$(mode)_$(grade).sdc))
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
	python3 scripts/handoff_view.py --header 'plinth_sre timing model at the $* corner after the ECO, generated by flow/plinth_sre/views.tcl from the routed ECO top' $< $@

$(HANDOFF_ECO_VIEWS)/plinth_sre_%.sdc: $(HANDOFF_ECO_WORK)/plinth_sre.sum $(HANDOFF_ECO)/plinth_sre.v \
  $(HANDOFF)/views/sre_lane/sre_lane_slow.lib $(HANDOFF)/views/sre_lane/sre_lane_fast.lib
	@mkdir -p $(HANDOFF_ECO_WORK)
	$(eco_env) BLOCK_SDC=constraints/plinth_sre/$(call sdc_mode,$*).sdc SDC_LEVEL=plinth_sre \
	  SDC_CORE_PERIOD_PS=$(call grade_core_period,$(call sdc_grade,$*)) SDC_OUT=$(HANDOFF_ECO_WORK)/plinth_sre_$*.written.sdc \
	  $(call handoff_session,scripts/write_sdc.tcl,$(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc.log,sdc)
	python3 scripts/handoff_view.py \
	  --header 'plinth_sre constraints in mode $(call sdc_mode,$*) at the $(call grade_name,$(call sdc_grade,$*)) grade, generated by scripts/write_sdc.tcl from constraints/plinth_sre/$(call sdc_mode,$*).sdc' \
	  $(HANDOFF_ECO_WORK)/plinth_sre_$*.written.sdc $(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc
	CHECK_SDC=$(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc CHECK_TOP=plinth_sre CHECK_NETLIST=$(HANDOFF_ECO)/plinth_sre.v \
	  CHECK_LIBS='$(SLOW_CELL_LIBS) $(HANDOFF_TOP_MACRO_LIBS) $(HANDOFF)/views/sre_lane/sre_lane_slow.lib' \
	  CHECK_CORE_PERIOD_PS=$(call grade_core_period,$(call sdc_grade,$*)) \
	  $(HANDOFF_STA) -no_splash -exit scripts/check_sdc.tcl > $(HANDOFF_ECO_WORK)/plinth_sre_$*.slow.check.log 2>&1 \
	  || { tail -20 $(HANDOFF_ECO_WORK)/plinth_sre_$*.slow.check.log; exit 1; }
	CHECK_SDC=$(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc CHECK_TOP=plinth_sre CHECK_NETLIST=$(HANDOFF_ECO)/plinth_sre.v \
	  CHECK_LIBS='$(FAST_CELL_LIBS) $(HANDOFF_TOP_MACRO_LIBS) $(HANDOFF)/views/sre_lane/sre_lane_fast.lib' \
	  CHECK_CORE_PERIOD_PS=$(call grade_core_period,$(call sdc_grade,$*)) \
	  $(HANDOFF_STA) -no_splash -exit scripts/check_sdc.tcl > $(HANDOFF_ECO_WORK)/plinth_sre_$*.fast.check.log 2>&1 \
	  || { tail -20 $(HANDOFF_ECO_WORK)/plinth_sre_$*.fast.check.log; exit 1; }
	grep -h '^check_sdc:' $(HANDOFF_ECO_WORK)/plinth_sre_$*.slow.check.log $(HANDOFF_ECO_WORK)/plinth_sre_$*.fast.check.log
	cp $(HANDOFF_ECO_WORK)/plinth_sre_$*.sdc $@

.PHONY: handoff-eco
handoff-eco: $(HANDOFF_ECO_FILES)
	python3 scripts/check_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF_ECO_VIEWS)/plinth_sre_$(corner).lib)
	python3 scripts/pin_order.py --design plinth_sre --def $(ECO)/7_final.def --out $(HANDOFF_ECO_VIEWS)
