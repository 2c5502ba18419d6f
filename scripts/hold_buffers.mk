# Hold buffers of both routed levels, grouped by the registers that they delay

# The layouts are read where they lie, so the target never starts the flow. Point HOLD_BUILD at another build
# folder to count that build's layouts. HOLD_GROUPS sets how many groups each list prints.
HOLD_BUILD ?= build
HOLD_OUT ?= $(CHECKS)/hold_buffers
HOLD_GROUPS ?= 20
HOLD_LANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,fakeram_256x64 fakeram7_256x32)
HOLD_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(call macro_lefs,fakeram7_256x34) \
  $(HOLD_BUILD)/lane_flow/views/sre_lane.lef

# $(call hold_buffers_run,LEVEL,DEF,LEFS) groups one level's hold buffers.
define hold_buffers_run
	HOLD_DEF=$(2) HOLD_LEFS='$(3)' HOLD_GROUPS=$(HOLD_GROUPS) openroad -no_splash -exit scripts/hold_buffers.tcl \
	  > $(HOLD_OUT)/$(1).log 2>&1 || { tail -20 $(HOLD_OUT)/$(1).log; exit 1; }
	grep '^hold_buffers:' $(HOLD_OUT)/$(1).log | tee -a $(HOLD_OUT)/report.txt

endef

.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(HOLD_OUT)
	@echo "hold-buffers: layouts of $(HOLD_BUILD)" | tee $(HOLD_OUT)/report.txt
	$(call hold_buffers_run,sre_lane,$(HOLD_BUILD)/lane_flow/sre_lane/7_final.def,$(HOLD_LANE_LEFS))
	$(call hold_buffers_run,plinth_sre,$(HOLD_BUILD)/top_flow/7_final.def,$(HOLD_TOP_LEFS))
