# Clock tree insertion delay and spread of both routed levels

# The layouts are read where they lie, so the target never starts the flow. Point TREE_BUILD at another build
# folder to measure that build's layouts.
TREE_BUILD ?= build
TREE_OUT ?= $(CHECKS)/clock_tree
TREE_CORNERS = slow fast
TREE_LANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,fakeram_256x64 fakeram7_256x32)
TREE_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,fakeram7_256x34) \
  $(TREE_BUILD)/lane_flow/views/sre_lane.lef

# $(call clock_tree_extract,LEVEL,FOLDER,LEFS) extracts the routed level as sign-off does.
define clock_tree_extract
	SPEF_DEF=$(2)/7_final.def SPEF_LEFS='$(3)' SPEF_OUT=$(TREE_OUT)/$(1).spef openroad -no_splash -exit \
	  scripts/extract_spef.tcl > $(TREE_OUT)/$(1)_spef.log 2>&1 || { tail -20 $(TREE_OUT)/$(1)_spef.log; exit 1; }

endef

# $(call clock_tree_run,LEVEL,FOLDER,LEFS,MACRO_LIBS,CORNER) measures one level at one corner.
define clock_tree_run
	TREE_LEVEL=$(1) TREE_CORNER=$(5) TREE_LEFS='$(3)' TREE_MACRO_LIBS='$(4)' TREE_DEF=$(2)/7_final.def \
	  TREE_SPEF=$(TREE_OUT)/$(1).spef TREE_SDC=constraints/$(1)/func.sdc \
	  openroad -no_splash -exit scripts/clock_tree.tcl > $(TREE_OUT)/$(1)_$(5).log 2>&1 || \
	  { tail -20 $(TREE_OUT)/$(1)_$(5).log; exit 1; }
	grep '^clock_tree:' $(TREE_OUT)/$(1)_$(5).log | tee -a $(TREE_OUT)/report.txt

endef

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(TREE_OUT)
	@echo "clock-tree: layouts of $(TREE_BUILD)" | tee $(TREE_OUT)/report.txt
	$(call clock_tree_extract,sre_lane,$(TREE_BUILD)/lane_flow/sre_lane,$(TREE_LANE_LEFS))
	$(call clock_tree_extract,plinth_sre,$(TREE_BUILD)/top_flow,$(TREE_TOP_LEFS))
	$(foreach corner,$(TREE_CORNERS),$(call clock_tree_run,sre_lane,$(TREE_BUILD)/lane_flow/sre_lane,$(TREE_LANE_LEFS),\
	  $(call macro_libs,fakeram_256x64 fakeram7_256x32),$(corner)))
	$(foreach corner,$(TREE_CORNERS),$(call clock_tree_run,plinth_sre,$(TREE_BUILD)/top_flow,$(TREE_TOP_LEFS),\
	  $(call macro_libs,fakeram7_256x34) $(TREE_BUILD)/lane_flow/views/sre_lane_$(corner).lib,$(corner)))
