# Spare cell report
# Counts each level's spares by cell and region, checks that every spare flop is clocked and stitched, sums their
# power at the typical corner, and for the top gives the distance from each ingress register to the nearest spare
# of each cell.

.PHONY: spare-cells
spare-cells: build/lane_flow/sre_lane/7_final.odb build/top_flow/7_final.odb
	mkdir -p build/spares
	BLOCK_DIR=build/spares BLOCK_MACROS='$(LANE_MACROS)' FLOW_CORNERS=typical SPARE_LEVEL=sre_lane \
	  SPARE_DB=build/lane_flow/sre_lane/7_final.odb SPARE_SDC=constraints/sre_lane/func.sdc SPARE_OUT=build/spares/sre_lane \
	  $(call run_timing,scripts/spare_cells.tcl,build/spares/sre_lane.log) > /dev/null
	BLOCK_DIR=build/spares BLOCK_MACROS='$(TOP_MACROS)' FLOW_CORNERS=typical SPARE_LEVEL=plinth_sre \
	  SPARE_DB=build/top_flow/7_final.odb SPARE_SDC=constraints/plinth_sre/func.sdc SPARE_OUT=build/spares/plinth_sre \
	  $(call run_timing,scripts/spare_cells.tcl,build/spares/plinth_sre.log) > /dev/null
	cat build/spares/sre_lane.rpt build/spares/plinth_sre.rpt
