# Lane HIT flush tags

LANE_HIT_TAG_BUILD = $(TEST_BUILD)/lane_hit_tag
LANE_HIT_TAG_SEED ?= 1
LANE_HIT_TAG_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sre_lane.json"))["files"]))')
LANE_HIT_TAG_SRAMS = model/sram/sre_sram_fault_pkg.sv model/sram/fakeram7_256x32.v model/sram/fakeram_256x64.v
LANE_HIT_TAG_BENCH = model/sre_model_pkg.sv tests/lane_hit_tag_tb.sv
LANE_HIT_TAG_MUTANT = $(LANE_HIT_TAG_BUILD)/mutant

# $(call lane_hit_tag_run,LABEL,RTL FILES) runs the test and leaves its log as LABEL.log.
lane_hit_tag_run = $(call simulate_four_state,lane_hit_tag_tb,$(LANE_HIT_TAG_SRAMS) $(2) $(LANE_HIT_TAG_BENCH),+seed=$(LANE_HIT_TAG_SEED)) \
  > $(LANE_HIT_TAG_BUILD)/$(1).log 2>&1

.PHONY: check-lane-hit-tag
check-lane-hit-tag:
	@rm -rf $(LANE_HIT_TAG_BUILD) && mkdir -p $(LANE_HIT_TAG_MUTANT)

# run on the lane RTL
	@echo "check-lane-hit-tag: lane RTL, seed $(LANE_HIT_TAG_SEED), log $(LANE_HIT_TAG_BUILD)/rtl.log"
	@$(call lane_hit_tag_run,rtl,$(LANE_HIT_TAG_RTL)); status=$$?; \
	  grep -E "lane-hit-tag|^BENCH" $(LANE_HIT_TAG_BUILD)/rtl.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(LANE_HIT_TAG_BUILD)/rtl.log; then \
	    echo "check-lane-hit-tag: FAIL, the lane RTL fails the test"; exit 1; fi

# copy the RTL with the partial's tag taken from the evict tag on every op
	@echo "check-lane-hit-tag: mutant copy in $(LANE_HIT_TAG_MUTANT)"
	@cp $(LANE_HIT_TAG_RTL) $(LANE_HIT_TAG_MUTANT)/
	@sed -e '/s3_part_tag <=/s/(s2_op.kind == OP_HIT) ? s2_op.tag : //' rtl/sre_lane.sv > $(LANE_HIT_TAG_MUTANT)/sre_lane.sv
	@diff rtl/sre_lane.sv $(LANE_HIT_TAG_MUTANT)/sre_lane.sv | grep "^[<>]" | grep -q "s3_part_tag <= s2_op.evict_tag;" || { \
	  echo "check-lane-hit-tag: FAIL, the mutant no longer applies to rtl/sre_lane.sv"; exit 1; }
	@diff rtl/sre_lane.sv $(LANE_HIT_TAG_MUTANT)/sre_lane.sv | grep "^[<>]"

# The mutant must fail on a flit check, not on a build or a watchdog.
	@echo "check-lane-hit-tag: mutant, seed $(LANE_HIT_TAG_SEED), log $(LANE_HIT_TAG_BUILD)/mutant.log"
	@$(call lane_hit_tag_run,mutant,$(addprefix $(LANE_HIT_TAG_MUTANT)/,$(notdir $(LANE_HIT_TAG_RTL)))); status=$$?; \
	  grep -m 3 "HIT partial of row" $(LANE_HIT_TAG_BUILD)/mutant.log; grep "^BENCH" $(LANE_HIT_TAG_BUILD)/mutant.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^BENCH FAIL" $(LANE_HIT_TAG_BUILD)/mutant.log \
	    || ! grep -q "HIT partial of row .*: tag" $(LANE_HIT_TAG_BUILD)/mutant.log; then \
	    echo "check-lane-hit-tag: FAIL, the test does not catch the mutant"; exit 1; fi

	@echo "check-lane-hit-tag: PASS, the lane RTL passes and the mutant fails on the HIT partials' tags"
