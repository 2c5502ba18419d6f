# Generated run records

# Name of the run whose netlists and reports a record is made from, such as "run 19".
RECORD_RUN ?=

# worst setup and hold paths of the sign-off and flat runs
# The flat reports must come from the same FLAT_INPUTS as the one given here, which only names them.
WORST_PATHS ?= runs/worst_paths.rst

.PHONY: worst-paths
worst-paths:
	@echo "worst-paths: sign-off reports in $(SIGNOFF_DIR), flat reports in $(CHECKS)/flat"
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_DIR) --flat $(CHECKS)/flat --flat-note '$(FLAT_NOTE)' \
	  --run '$(RECORD_RUN)' --out $(WORST_PATHS)
