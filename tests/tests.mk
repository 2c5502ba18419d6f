# Simulation targets

VERILATOR ?= verilator
MODEL_FILES = rtl/sre_pkg.sv model/sre_model_pkg.sv
TEST_BUILD = build/tests

include tools/sim.mk

# model arithmetic against float32 vectors
.PHONY: model-check model-check-verilator model-check-four-state
model-check: model-check-verilator model-check-four-state

model-check-verilator:
	@mkdir -p $(TEST_BUILD)
	@echo "model-check: arithmetic vectors, two-state"
	$(VERILATOR) --binary --timing -j 1 -Mdir $(TEST_BUILD)/model_check --top-module model_check_tb $(MODEL_FILES) tests/model_check_tb.sv > $(TEST_BUILD)/model_check.build.log
	$(TEST_BUILD)/model_check/Vmodel_check_tb +vectors=tests/cases | tee $(TEST_BUILD)/model_check.log | grep -E "passed|BENCH"
	@grep -q "^BENCH PASS" $(TEST_BUILD)/model_check.log
	@echo "model-check: directed class cases, two-state"
	$(VERILATOR) --binary --timing -j 1 -Mdir $(TEST_BUILD)/model_class --top-module model_class_tb $(MODEL_FILES) tests/model_class_tb.sv > $(TEST_BUILD)/model_class.build.log
	$(TEST_BUILD)/model_class/Vmodel_class_tb | tee $(TEST_BUILD)/model_class.log | grep -E "passed|BENCH"
	@grep -q "^BENCH PASS" $(TEST_BUILD)/model_class.log

model-check-four-state:
	@mkdir -p $(TEST_BUILD)
	@echo "model-check: arithmetic vectors and class cases, four-state"
	$(call simulate_four_state,model_check_tb,$(MODEL_FILES) tests/model_check_tb.sv,+vectors=tests/cases) | tee $(TEST_BUILD)/model_check.four_state.log | grep -E "passed|BENCH"
	@grep -q "^BENCH PASS" $(TEST_BUILD)/model_check.four_state.log
	$(call simulate_four_state,model_class_tb,$(MODEL_FILES) tests/model_class_tb.sv,) | tee $(TEST_BUILD)/model_class.four_state.log | grep -E "passed|BENCH"
	@grep -q "^BENCH PASS" $(TEST_BUILD)/model_class.four_state.log

# regenerate the vectors and compare with the committed ones
.PHONY: vectors-check
vectors-check:
	python3 tests/gen_fp_vectors.py --out $(TEST_BUILD)/vectors
	cmp tests/cases/fp32_add.vec $(TEST_BUILD)/vectors/fp32_add.vec
	cmp tests/cases/bf16_round.vec $(TEST_BUILD)/vectors/bf16_round.vec
	cmp tests/cases/bf16_widen.vec $(TEST_BUILD)/vectors/bf16_widen.vec

# lane HIT flush tags
include tests/lane_hit_tag.mk

# lane slot pick and flush room
include tests/lane_pick.mk

# job table match
include tests/job_table.mk
