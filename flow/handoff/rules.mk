# Hand-off views for chip integration

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func bist shift
HANDOFF_LANE_COUNT = 4
HANDOFF_STA ?= sta
HANDOFF_OPENROAD ?= openroad

# deliverables of each level
handoff_layout_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
handoff_view_files = $(HANDOFF)/views/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/views/$(1)/$(1)_$(corner).lib) \
  $(call handoff_sdc_files,$(1))

# Layout, netlists, parasitics, abstracts and timing models serve both grades. The constraints are written for
# each grade and mode, as LEVEL_MODE_GRADE.sdc.
handoff_sdc_files = $(foreach grade,$(SIGNOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/views/$(1)/$(1)_$(mode)_$(grade).sdc))
sdc_mode = $(firstword $(subst _, ,$(1)))
sdc_grade = $(lastword $(subst _, ,$(1)))
HANDOFF_FILES = $(foreach level,sre_lane plinth_sre,$(call handoff_layout_files,$(level)) $(call handoff_view_files,$(level)))

# input stamps
# A level's stamp holds the sums of its layout files and of the project's files that its views come from, and is
# rewritten only when they change. The layout files are no prerequisites, so that make handoff never starts a
# layout run; it stops where one is missing. This file is read before the levels' rules, so the stamps' file
# lists are expanded in their recipes.
define handoff_stamp
@mkdir -p $(@D)
@for file in $(1); do test -s $$file || { echo "handoff: no $$file, so the layout must be built first"; exit 1; }; done
@sha256sum $(1) $(2) > $@.$(STAMP_SUFFIX)
@if cmp -s $@.$(STAMP_SUFFIX) $@; then rm -f $@.$(STAMP_SUFFIX); else mv $@.$(STAMP_SUFFIX) $@; echo "handoff: $(notdir $@) changed"; fi
endef

HANDOFF_SCRIPTS = scripts/lane_handoff_model.tcl flow/lib/platform.tcl flow/lib/stage.tcl $(LAYOUT_HOOKS) scripts/extract_spef.tcl scripts/write_sdc.tcl \
  scripts/check_sdc.tcl scripts/handoff_view.py
HANDOFF_LANE_INPUTS = $(LANE)/7_final.odb $(LANE)/7_final.def $(LANE)/7_final.v $(LANE)/final.gds $(LANE)/7_final.sum \
  $(LANE_VIEWS)/views.sum $(LANE_VIEWS)/sre_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/sre_lane_$(corner).lib)
HANDOFF_TOP_INPUTS = $(TOP)/7_final.odb $(TOP)/7_final.def $(TOP)/7_final.v $(TOP)/final.gds $(LANE)/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/sre_lane_$(corner).lib)

$(HANDOFF_WORK)/sre_lane.sum: FORCE
	$(call handoff_stamp,$(HANDOFF_LANE_INPUTS),$(HANDOFF_SCRIPTS) $(LANE_SDCS))

$(HANDOFF_WORK)/plinth_sre.sum: FORCE
	$(call handoff_stamp,$(HANDOFF_TOP_INPUTS),$(HANDOFF_SCRIPTS) flow/lib/scan.tcl flow/plinth_sre/setup.tcl \
	  flow/plinth_sre/views.tcl scripts/check_gds_lanes.py $(TOP_SDCS))

# sessions
# $(call handoff_session,SCRIPT,LOG,WORD) runs a timing session and prints the lines of its log that begin with WORD.
handoff_session = $(call run_timing,$(1),$(2)) > $(2).out 2>&1 || { tail -20 $(2).out; exit 1; }; grep '^$(3):' $(2).out

# $(call handoff_spef,DEF,LEFS,SPEF,LOG) extracts a routed level in a session of the open layout tool, as sign-off
# does. The kit's rules hold one model, so every corner gets the same parasitics.
handoff_spef = SPEF_DEF=$(1) SPEF_LEFS='$(2)' SPEF_OUT=$(3) $(HANDOFF_OPENROAD) -no_splash -exit -threads $(THREADS) \
  scripts/extract_spef.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; grep '^spef:' $(4)

# $(call handoff_check_sdc,LEVEL,SDC,LIBS,LOG,GRADE) reads SDC on the level's hand-off netlist in a fresh session of
# the open timer, with the given libraries alone. With a grade, the core clock must have that grade's period.
handoff_check_sdc = CHECK_SDC=$(2) CHECK_TOP=$(1) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_LIBS='$(3)' \
  $(if $(5),CHECK_CORE_PERIOD_PS=$(call grade_core_period,$(5))) \
  $(HANDOFF_STA) -no_splash -exit scripts/check_sdc.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; grep '^check_sdc:' $(4)

# Stop on lane views that were written from another lane layout than the final one
handoff_fresh_lane_views = grep -q "^$$(sha256sum < $(LANE)/7_final.sum | cut -c1-64) " $(LANE_VIEWS)/views.sum || \
  { echo "handoff: $(LANE_VIEWS) was written from another lane layout than $(LANE)/7_final.odb"; exit 1; }

# lane layout, netlist and parasitics
$(HANDOFF)/sre_lane/sre_lane.gds: $(HANDOFF_WORK)/sre_lane.sum
	@mkdir -p $(@D)
	cp $(LANE)/final.gds $@

$(HANDOFF)/sre_lane/sre_lane.v: $(HANDOFF_WORK)/sre_lane.sum
	@mkdir -p $(@D)
	cp $(LANE)/7_final.v $@

$(HANDOFF)/sre_lane/sre_lane_%.spef: $(HANDOFF_WORK)/sre_lane.sum
	@mkdir -p $(@D)
	$(call handoff_spef,$(LANE)/7_final.def,$(LANE_LEFS),$@,$(HANDOFF_WORK)/sre_lane_$*.spef.log)

# lane views
# The lane's abstract is the one that the top was built with, given a header here. Its timing models are written
# again on the hand-off's parasitics.
$(HANDOFF)/views/sre_lane/sre_lane.lef: $(HANDOFF_WORK)/sre_lane.sum
	$(handoff_fresh_lane_views)
	python3 scripts/handoff_view.py --header 'sre_lane abstract, generated by flow/sre_lane/views.tcl from the routed lane' \
	  $(LANE_VIEWS)/sre_lane.lef $@

$(HANDOFF_WORK)/sre_lane_%.lib: $(HANDOFF_WORK)/sre_lane.sum $(HANDOFF)/sre_lane/sre_lane_%.spef
	$(lane_env) FLOW_CORNERS=$* IDEAL_PORT_DRIVE=1 VIEW_SPEF=$(HANDOFF)/sre_lane/sre_lane_$*.spef VIEW_OUT=$@ \
	  $(call handoff_session,scripts/lane_handoff_model.tcl,$(HANDOFF_WORK)/sre_lane_$*.lib.log,views)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sre_lane_$(corner).lib)

$(HANDOFF)/views/sre_lane/sre_lane_%.lib: $(HANDOFF_WORK)/sre_lane_%.lib
	@mkdir -p $(@D)
	python3 scripts/handoff_view.py --header 'sre_lane timing model at the $* corner, generated by scripts/lane_handoff_model.tcl from the routed lane' \
	  $< $@

# lane constraints
# Each grade's file of a mode is written with that grade's period and checked at the slow and the fast corner
# before it takes its place.
HANDOFF_LANE_MACRO_LIBS = $(call macro_libs,$(LANE_MACROS))

$(call handoff_sdc_files,sre_lane): $(HANDOFF)/views/sre_lane/sre_lane_%.sdc: $(HANDOFF_WORK)/sre_lane.sum \
  $(HANDOFF)/sre_lane/sre_lane.v
	$(lane_env) BLOCK_SDC=constraints/sre_lane/$(call sdc_mode,$*).sdc SDC_LEVEL=sre_lane \
	  SDC_CORE_PERIOD_PS=$(call grade_core_period,$(call sdc_grade,$*)) SDC_OUT=$(HANDOFF_WORK)/sre_lane_$*.written.sdc \
	  $(call handoff_session,scripts/write_sdc.tcl,$(HANDOFF_WORK)/sre_lane_$*.sdc.log,sdc)
	python3 scripts/handoff_view.py \
	  --header 'sre_lane constraints in mode $(call sdc_mode,$*) at the $(call grade_name,$(call sdc_grade,$*)) grade, generated by scripts/write_sdc.tcl from constraints/sre_lane/$(call sdc_mode,$*).sdc' \
	  $(HANDOFF_WORK)/sre_lane_$*.written.sdc $(HANDOFF_WORK)/sre_lane_$*.sdc
	$(call handoff_check_sdc,sre_lane,$(HANDOFF_WORK)/sre_lane_$*.sdc,$(SLOW_CELL_LIBS) $(HANDOFF_LANE_MACRO_LIBS),$(HANDOFF_WORK)/sre_lane_$*.slow.check.log,$(call sdc_grade,$*))
	$(call handoff_check_sdc,sre_lane,$(HANDOFF_WORK)/sre_lane_$*.sdc,$(FAST_CELL_LIBS) $(HANDOFF_LANE_MACRO_LIBS),$(HANDOFF_WORK)/sre_lane_$*.fast.check.log,$(call sdc_grade,$*))
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/sre_lane_$*.sdc $@

# top layout, netlist and parasitics
# The top's GDS is taken only if it holds the lane's own layout at every lane.
$(HANDOFF)/plinth_sre/plinth_sre.gds: $(HANDOFF_WORK)/plinth_sre.sum
	@mkdir -p $(@D)
	klayout -zz -r scripts/check_gds_lanes.py -rd top_gds=$(TOP)/final.gds -rd lane_gds=$(LANE)/final.gds -rd lane=sre_lane \
	  -rd placements=$(HANDOFF_LANE_COUNT) > $(HANDOFF_WORK)/plinth_sre.gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/plinth_sre.gds.log; exit $$status
	cp $(TOP)/final.gds $@

$(HANDOFF)/plinth_sre/plinth_sre.v: $(HANDOFF_WORK)/plinth_sre.sum
	@mkdir -p $(@D)
	cp $(TOP)/7_final.v $@

$(HANDOFF)/plinth_sre/plinth_sre_%.spef: $(HANDOFF_WORK)/plinth_sre.sum
	@mkdir -p $(@D)
	$(call handoff_spef,$(TOP)/7_final.def,$(TOP_LEFS),$@,$(HANDOFF_WORK)/plinth_sre_$*.spef.log)

# top views
# Each corner's model is written in a session of its own with that corner alone; the slow one writes the abstract.
$(HANDOFF_WORK)/plinth_sre_%.lib: $(HANDOFF_WORK)/plinth_sre.sum $(HANDOFF)/plinth_sre/plinth_sre_%.spef \
  $(HANDOFF)/views/sre_lane/sre_lane_%.lib
	$(top_env) FLOW_CORNERS=$* VIEW_DIR=$(HANDOFF_WORK) VIEW_SPEF=$(HANDOFF)/plinth_sre/plinth_sre_$*.spef \
	  VIEW_LANE_MODELS=$(HANDOFF)/views/sre_lane \
	  $(call handoff_session,flow/plinth_sre/views.tcl,$(HANDOFF_WORK)/plinth_sre_$*.lib.log,views)

$(HANDOFF_WORK)/plinth_sre.lef: $(HANDOFF_WORK)/plinth_sre_slow.lib
	test -s $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/plinth_sre_$(corner).lib)

$(HANDOFF)/views/plinth_sre/plinth_sre.lef: $(HANDOFF_WORK)/plinth_sre.lef
	python3 scripts/handoff_view.py --header 'plinth_sre abstract, generated by flow/plinth_sre/views.tcl from the routed top' $< $@

$(HANDOFF)/views/plinth_sre/plinth_sre_%.lib: $(HANDOFF_WORK)/plinth_sre_%.lib
	python3 scripts/handoff_view.py --header 'plinth_sre timing model at the $* corner, generated by flow/plinth_sre/views.tcl from the routed top' $< $@

# top constraints
# The check reads the lane by its hand-off timing model, as an integrator does.
HANDOFF_TOP_MACRO_LIBS = $(call macro_libs,$(TOP_MACROS))

$(call handoff_sdc_files,plinth_sre): $(HANDOFF)/views/plinth_sre/plinth_sre_%.sdc: $(HANDOFF_WORK)/plinth_sre.sum \
  $(HANDOFF)/plinth_sre/plinth_sre.v $(HANDOFF)/views/sre_lane/sre_lane_slow.lib $(HANDOFF)/views/sre_lane/sre_lane_fast.lib
	$(top_env) BLOCK_SDC=constraints/plinth_sre/$(call sdc_mode,$*).sdc SDC_LEVEL=plinth_sre \
	  SDC_CORE_PERIOD_PS=$(call grade_core_period,$(call sdc_grade,$*)) SDC_OUT=$(HANDOFF_WORK)/plinth_sre_$*.written.sdc \
	  $(call handoff_session,scripts/write_sdc.tcl,$(HANDOFF_WORK)/plinth_sre_$*.sdc.log,sdc)
	python3 scripts/handoff_view.py \
	  --header 'plinth_sre constraints in mode $(call sdc_mode,$*) at the $(call grade_name,$(call sdc_grade,$*)) grade, generated by scripts/write_sdc.tcl from constraints/plinth_sre/$(call sdc_mode,$*).sdc' \
	  $(HANDOFF_WORK)/plinth_sre_$*.written.sdc $(HANDOFF_WORK)/plinth_sre_$*.sdc
	$(call handoff_check_sdc,plinth_sre,$(HANDOFF_WORK)/plinth_sre_$*.sdc,$(SLOW_CELL_LIBS) $(HANDOFF_TOP_MACRO_LIBS) \
	  $(HANDOFF)/views/sre_lane/sre_lane_slow.lib,$(HANDOFF_WORK)/plinth_sre_$*.slow.check.log,$(call sdc_grade,$*))
	$(call handoff_check_sdc,plinth_sre,$(HANDOFF_WORK)/plinth_sre_$*.sdc,$(FAST_CELL_LIBS) $(HANDOFF_TOP_MACRO_LIBS) \
	  $(HANDOFF)/views/sre_lane/sre_lane_fast.lib,$(HANDOFF_WORK)/plinth_sre_$*.fast.check.log,$(call sdc_grade,$*))
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/plinth_sre_$*.sdc $@

# pin order files
# The pin order is written beside the views by the rule pin-order, which is taken where a make file under
# scripts/ defines it. Those files are read after this one, so their text is searched.
HANDOFF_PIN_ORDER := $(if $(shell grep -ls '^pin-order *:' scripts/*.mk),pin-order)

# hand-off folder
# The timing models of each level must keep their corners apart, and the manifest lists every file with the
# commit that it was built from. Each level can be collected alone, ahead of its own sign-off run.
.PHONY: handoff handoff-lane handoff-top
handoff-lane: $(call handoff_layout_files,sre_lane) $(call handoff_view_files,sre_lane)
	python3 scripts/check_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF)/views/sre_lane/sre_lane_$(corner).lib)

handoff-top: $(call handoff_layout_files,plinth_sre) $(call handoff_view_files,plinth_sre)
	python3 scripts/check_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF)/views/plinth_sre/plinth_sre_$(corner).lib)

# Constraints under another name, such as those of a build before the grades, leave the folder first.
HANDOFF_STALE_SDCS = $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF)/views/sre_lane/*.sdc $(HANDOFF)/views/plinth_sre/*.sdc))

handoff: handoff-lane handoff-top $(HANDOFF_PIN_ORDER)
	$(if $(HANDOFF_STALE_SDCS),rm -f $(HANDOFF_STALE_SDCS))
	python3 scripts/handoff_manifest.py $(HANDOFF) --require $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# hand-off views for sign-off
# Sign-off compares the committed views with these, so they are built once ahead of every run. The pin files
# need the routed top too.
.PHONY: signoff-views
signoff-views: lane-gds lane-views top-gds
	$(MAKE) handoff

# committed views
# After a run that moves the layout, the hand-off views that sign-off compares are copied into views/ to be
# committed. The old files go first, so that none is left behind.
HANDOFF_COMMITTED = $(foreach level,sre_lane plinth_sre,$(addprefix views/$(level)/,*.lef *.lib *.sdc pins_*.csv))

.PHONY: renew-views
renew-views: handoff
	rm -f $(HANDOFF_COMMITTED)
	cp $(call handoff_view_files,sre_lane) $(HANDOFF)/views/sre_lane/pins_*.csv views/sre_lane/
	cp $(call handoff_view_files,plinth_sre) $(HANDOFF)/views/plinth_sre/pins_*.csv views/plinth_sre/
	git status --short views

# every layout and its hand-off views, from the RTL
.PHONY: layouts-and-views
layouts-and-views: lane-gds lane-views top-gds
	$(MAKE) handoff

ALL_TARGETS += layouts-and-views
