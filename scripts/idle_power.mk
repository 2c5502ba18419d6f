# Idle power on the final netlists of a build

# IDLE_BUILD names a build folder, this worktree's own or a release's, and IDLE_NAME the report's folder.
# IDLE_LANE_SPEF and IDLE_TOP_SPEF take given parasitics in place of an extraction from the routed layouts.
# The clock periods are those of GRADE, from its limits.
IDLE_BUILD ?= build
IDLE_NAME ?= $(notdir $(abspath $(IDLE_BUILD)))
IDLE_CYCLES ?= 2000
# IDLE_ARGS=--fixed-period keeps the testbench at its own period, which the window check must refuse at 1 GHz.
IDLE_ARGS ?=
IDLE_OUT = $(GRADE_CHECKS)/idle_power/$(IDLE_NAME)
IDLE_LIMITS = $(foreach level,sre_lane plinth_sre,signoff/$(call signoff_config,$(level),$(GRADE)).limits.toml)
IDLE_LANE_SPEF ?=
IDLE_TOP_SPEF ?=
IDLE_OPENROAD ?= openroad
IDLE_STA ?= sta

.PHONY: idle-power
idle-power: $(CELL_MODELS)
	@echo "idle-power: $(IDLE_CYCLES) idle cycles at the $(call grade_name,$(GRADE)) grade on the final netlists of $(IDLE_BUILD)"
	python3 scripts/idle_power.py --build $(IDLE_BUILD) --out $(IDLE_OUT) --cycles $(IDLE_CYCLES) $(IDLE_ARGS) --limits '$(IDLE_LIMITS)' \
	  --simulate '$(call simulate_netlist,idle_tb,,)' --cells $(CELL_MODELS) \
	  --lane-netlist $(IDLE_BUILD)/lane_flow/sre_lane/final.v --top-netlist $(IDLE_BUILD)/top_flow/final.v \
	  --lane-def $(IDLE_BUILD)/lane_flow/sre_lane/final.def --top-def $(IDLE_BUILD)/top_flow/final.def \
	  $(if $(IDLE_LANE_SPEF),--lane-spef $(IDLE_LANE_SPEF)) $(if $(IDLE_TOP_SPEF),--top-spef $(IDLE_TOP_SPEF)) \
	  --lefs '$(PLATFORM_LEFS)' --lane-lef $(IDLE_BUILD)/lane_flow/views/sre_lane.lef \
	  --extract-session '$(IDLE_OPENROAD) -no_splash -exit -threads $(THREADS)' --power-session '$(IDLE_STA) -no_splash -exit' \
	  --cell-libs '$(TYPICAL_CELL_LIBS)' --macro-libs '$(call macro_libs,fakeram_256x64 fakeram7_256x32 fakeram7_256x34)'
