# Job table match

JOB_TABLE_BUILD = $(TEST_BUILD)/job_table
JOB_TABLE_SEED ?= 1
JOB_TABLE_RTL = rtl/sre_pkg.sv rtl/sre_job_table.sv
JOB_TABLE_BENCH = tests/job_table_tb.sv

# Each mutant is a patch on a copy of the table RTL, with the message that must show its failure.
JOB_TABLE_MUTANTS = live hidden
JOB_TABLE_CAUGHT = BENCH FAIL [0-9]+ mismatches, first: stream [0-3] job 0x[0-9a-f]+: hit

# $(call job_table_run,LABEL,RTL FILES) runs the test and leaves its log as LABEL.log.
job_table_run = $(call simulate_four_state,job_table_tb,$(2) $(JOB_TABLE_BENCH),+seed=$(JOB_TABLE_SEED)) \
  > $(JOB_TABLE_BUILD)/$(1).log 2>&1

.PHONY: check-job-table
check-job-table:
	@rm -rf $(JOB_TABLE_BUILD) && mkdir -p $(JOB_TABLE_BUILD)

# run on the table RTL
	@echo "check-job-table: table RTL, seed $(JOB_TABLE_SEED), log $(JOB_TABLE_BUILD)/rtl.log"
	@$(call job_table_run,rtl,$(JOB_TABLE_RTL)); status=$$?; \
	  grep -E "^job-table: (done|seed)|^BENCH" $(JOB_TABLE_BUILD)/rtl.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(JOB_TABLE_BUILD)/rtl.log; then \
	    echo "check-job-table: FAIL, the table RTL fails the test"; exit 1; fi

# Every mutant must fail on a stream's match, not on a build or a watchdog.
	@$(foreach mutant,$(JOB_TABLE_MUTANTS), \
	  echo "check-job-table: mutant $(mutant), tests/job_table_$(mutant).patch, log $(JOB_TABLE_BUILD)/$(mutant).log"; \
	  mkdir -p $(JOB_TABLE_BUILD)/$(mutant) && cp --parents $(JOB_TABLE_RTL) $(JOB_TABLE_BUILD)/$(mutant)/ \
	    && patch -s -p1 -d $(JOB_TABLE_BUILD)/$(mutant) < tests/job_table_$(mutant).patch \
	    || { echo "check-job-table: FAIL, the mutant $(mutant) no longer applies"; exit 1; }; \
	  $(call job_table_run,$(mutant),$(addprefix $(JOB_TABLE_BUILD)/$(mutant)/,$(JOB_TABLE_RTL))); status=$$?; \
	  grep -m 2 "ERROR: tests/job_table_tb" $(JOB_TABLE_BUILD)/$(mutant).log | cut -c1-160; \
	  grep "^BENCH" $(JOB_TABLE_BUILD)/$(mutant).log; \
	  if [ $$status -eq 0 ] || ! grep -q -E "^$(JOB_TABLE_CAUGHT)" $(JOB_TABLE_BUILD)/$(mutant).log; then \
	    echo "check-job-table: FAIL, the test does not catch the mutant $(mutant)"; exit 1; fi;)

	@echo "check-job-table: PASS, the table RTL passes and the mutants $(JOB_TABLE_MUTANTS) fail"
