# Cells and flops per unit

# The synthesized netlists are read where they lie, so the target never starts the flow. Point SIZES_LANE_DIR
# and SIZES_TOP_DIR at another build to count that build's.
SIZES_LANE_DIR ?= $(LANE_DIR)
SIZES_TOP_DIR ?= $(TOP_DIR)
SIZES_RUN ?= current build
SIZES_OUT ?= $(CHECKS)/sizes
SIZES_LIBS = $(SLOW_CELL_LIBS) $(call macro_libs,fakeram_256x64 fakeram7_256x32 fakeram7_256x34)

# count both levels and hold each to its synthesis result
.PHONY: unit-sizes
unit-sizes:
	@mkdir -p $(SIZES_OUT)
	@echo "unit-sizes: lane $(SIZES_LANE_DIR), top $(SIZES_TOP_DIR)"
	python3 scripts/unit_sizes.py --top sre_lane --netlist $(SIZES_LANE_DIR)/1_synth.v \
	  --libs '$(SIZES_LIBS)' --report $(SIZES_LANE_DIR)/synth/results.rpt --run '$(SIZES_RUN)' \
	  --out $(SIZES_OUT)/sre_lane.csv
	python3 scripts/unit_sizes.py --top plinth_sre --netlist $(SIZES_TOP_DIR)/1_synth.v \
	  --modules $(SIZES_LANE_DIR)/1_synth.v \
	  --libs '$(SIZES_LIBS)' --report $(SIZES_TOP_DIR)/synth/results.rpt --run '$(SIZES_RUN)' \
	  --out $(SIZES_OUT)/plinth_sre.csv

# count the signed-off netlists, with the cells that layout added apart
SIZES_LAYOUT_DIR ?= $(SIGNOFF_DIR)

.PHONY: unit-sizes-layout
unit-sizes-layout:
	@mkdir -p $(SIZES_OUT)
	@echo "unit-sizes-layout: $(SIZES_LAYOUT_DIR)"
	python3 scripts/unit_sizes.py --top sre_lane --netlist $(SIZES_LAYOUT_DIR)/sre_lane/layout/final.v \
	  --libs '$(SIZES_LIBS)' --run '$(SIZES_RUN)' --out $(SIZES_OUT)/sre_lane_layout.csv; lane=$$?; \
	python3 scripts/unit_sizes.py --top plinth_sre --netlist $(SIZES_LAYOUT_DIR)/plinth_sre/layout/final.v \
	  --modules $(SIZES_LAYOUT_DIR)/sre_lane/layout/final.v \
	  --libs '$(SIZES_LIBS)' --run '$(SIZES_RUN)' --out $(SIZES_OUT)/plinth_sre_layout.csv; top=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

# show the count failing on a top netlist with one register taken out
.PHONY: unit-sizes-demo
unit-sizes-demo:
	@mkdir -p $(SIZES_OUT)/demo
	@echo "unit-sizes-demo: removing one register of the AXI4-Lite slave from a copy of $(SIZES_TOP_DIR)/1_synth.v"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  cell = re.search(r"\n\s*DFF\w+ \\u_csr\.\S+\s*\(.*?\);\n", text, re.S); \
	  open(sys.argv[2], "w").write(text[:cell.start()] + "\n" + text[cell.end():])' \
	  $(SIZES_TOP_DIR)/1_synth.v $(SIZES_OUT)/demo/1_synth.v
	if python3 scripts/unit_sizes.py --top plinth_sre --netlist $(SIZES_OUT)/demo/1_synth.v \
	  --modules $(SIZES_LANE_DIR)/1_synth.v --libs '$(SIZES_LIBS)' --report $(SIZES_TOP_DIR)/synth/results.rpt \
	  --run 'demo' --out $(SIZES_OUT)/demo/plinth_sre.csv > $(SIZES_OUT)/demo/unit_sizes.log 2>&1; then \
	  echo "unit-sizes-demo: the count passed a netlist with a register missing"; exit 1; fi
	grep 'FAIL' $(SIZES_OUT)/demo/unit_sizes.log
	grep -q 'FAIL .* registers' $(SIZES_OUT)/demo/unit_sizes.log
	@echo "unit-sizes-demo: the count failed as it must"
