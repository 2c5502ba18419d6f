# Wire parasitics against sign-off's extraction

# RC_BUILD is a build folder with both levels routed, such as build or the folder of a release.
RC_BUILD ?= build
RC_OUT ?= build/rc_correlation
RC_SOURCES = signoff flow placement grt

# a file of trial wire values for the estimates, taken after the stage scripts' own
RC_ESTIMATE_VALUES ?=

# tolerances of the routed extraction and of the estimates
# The estimates are marked where they miss, and fail the target only with RC_JUDGE_ESTIMATES=1.
RC_CAP_PCT ?= 2
RC_NET_PCT ?= 5
RC_SLACK_PS ?= 5
RC_ESTIMATE_CAP_PCT ?= 5
RC_ESTIMATE_SLACK_PS ?= 15
RC_JUDGE_ESTIMATES ?=
RC_LIMITS = --cap-pct $(RC_CAP_PCT) --net-pct $(RC_NET_PCT) --slack-ps $(RC_SLACK_PS) \
  --estimate-cap-pct $(RC_ESTIMATE_CAP_PCT) --estimate-slack-ps $(RC_ESTIMATE_SLACK_PS) \
  $(if $(RC_JUDGE_ESTIMATES),--judge-estimates)

rc_lane_dir = $(RC_BUILD)/lane_flow/sre_lane
rc_top_dir = $(RC_BUILD)/top_flow
rc_lane_views = $(RC_BUILD)/lane_flow/views
rc_lane_env = BLOCK_DIR=$(rc_lane_dir) BLOCK_MACROS='$(LANE_MACROS)' BLOCK_SDC=constraints/sre_lane/func.sdc
rc_top_env = BLOCK_DIR=$(rc_top_dir) BLOCK_MACROS='$(TOP_MACROS)' BLOCK_SDC=constraints/plinth_sre/func.sdc \
  LANE_VIEWS=$(rc_lane_views)
rc_top_lefs = $(filter-out $(LANE_VIEWS)/sre_lane.lef,$(TOP_LEFS)) $(rc_lane_views)/sre_lane.lef

# $(call rc_level,LEVEL,FOLDER,ENV,LEFS,INPUTS) extracts the routed DEF in FOLDER as sign-off does, gets the
# parasitics of every source in a layout session of its own, and compares them with sign-off's. The sessions
# write into the level's folder under RC_OUT alone, so that RC_BUILD may be read-only.
define rc_level
	@echo "rc-correlation: $(1) from $(2)"
	@for file in $(5) $(4); do test -s $$file || { echo "rc-correlation: no $$file"; exit 1; }; done
	rm -rf $(RC_OUT)/$(1) && mkdir -p $(RC_OUT)/$(1)
	$(call handoff_spef,$(2)/7_final.def,$(4),$(RC_OUT)/$(1)/signoff.spef,$(RC_OUT)/$(1)/signoff.spef.log)
	@for source in $(RC_SOURCES); do \
	  echo "rc-correlation: $(1) $$source"; \
	  $(3) RC_LEVEL=$(1) RC_SOURCE=$$source RC_OUT=$(RC_OUT)/$(1) RC_SIGNOFF_SPEF=$(RC_OUT)/$(1)/signoff.spef \
	    WIRES_DIR=$(RC_OUT)/$(1)/wires RC_ESTIMATE_VALUES=$(RC_ESTIMATE_VALUES) \
	    $(call run_timing,scripts/rc_correlation.tcl,$(RC_OUT)/$(1)/$$source.log) > $(RC_OUT)/$(1)/$$source.out 2>&1 || { tail -20 $(RC_OUT)/$(1)/$$source.out; exit 1; }; \
	done
	python3 scripts/rc_correlation.py --level $(1) --dir $(RC_OUT)/$(1) $(RC_LIMITS)
endef

.PHONY: rc-correlation rc-correlation-lane rc-correlation-top
rc-correlation:
	$(MAKE) -k rc-correlation-lane rc-correlation-top

rc-correlation-lane:
	$(call rc_level,sre_lane,$(rc_lane_dir),$(rc_lane_env),$(LANE_LEFS),$(rc_lane_dir)/5_grt.odb $(rc_lane_dir)/7_final.odb)

rc-correlation-top:
	$(call rc_level,plinth_sre,$(rc_top_dir),$(rc_top_env),$(rc_top_lefs),$(rc_top_dir)/5_grt.odb $(rc_top_dir)/7_final.odb \
	  $(foreach corner,slow fast,$(rc_lane_views)/sre_lane_$(corner).lib))
