# release 1.4's steps for the strip, which kept release 1.3's database and merged the changed lane
# into a new GDS. the strip is now laid out over the changed lane, so make does not include this
# file; it runs at commit 7e81727, where eco/ubin_overflow/layout.mk holds it
ECO_TOP = $(BUILD)/crs_top/results/asap7/crs_top/$(ECO_VARIANT)
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/crs_top/config.mk \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=$(ECO_VARIANT) LANE=$(ECO_LANE)
ECO_TOP_FILES = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

# the strip: its own database as it was, and a GDS that merges the changed lane
.PHONY: eco-top
eco-top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.gds: $(ECO_LANE)/6_final.gds | $(TOP_RESULTS)/6_final.gds
	mkdir -p $(ECO_TOP) $(subst /results/,/logs/,$(ECO_TOP))
	for file in $(ECO_TOP_FILES); do cmp -s $(TOP_RESULTS)/$$file $(ECO_TOP)/$$file || cp $(TOP_RESULTS)/$$file $(ECO_TOP)/$$file; done
	$(call eco_timed,top_gds,$(ECO_TOP_ORFS) do-gds)

# measurements of that strip
# the scan chains are release 1.3's, so the chain files and stitch logs are the lane's own
ECO_FLOW_LANE_LOGS = $(BUILD)/crs_lane/logs/asap7/crs_lane/flow
ECO_FLOW_LANE_REPORTS = $(BUILD)/crs_lane/reports/asap7/crs_lane/flow
ECO_AT_crs_top = LEVEL=crs_top RESULTS=$(ECO_TOP) TOP_RESULTS=$(ECO_TOP) LANE_RESULTS=$(ECO_LANE) \
	MEASURE_DIR=$(ECO_MEASURE_DIR)/crs_top SCAN_SHIFT_DIR=$(ECO_MEASURE_DIR)/crs_top/scan_shift \
	FOUR_STATE_DIR=$(ECO_MEASURE_DIR)/crs_top/four_state FLAT_DIR=$(ECO_MEASURE_DIR)/flat \
	LANE_STITCH_LOG_crs_top="--lane-stitch-log $(ECO_FLOW_LANE_LOGS)/3_3_place_gp.log --lane-chains $(ECO_FLOW_LANE_REPORTS)/scan_chains.txt"

.PHONY: eco-flat-timing
eco-flat-timing:
	$(ECO_MAKE) flat-timing $(ECO_AT_crs_top)
	$(ECO_MAKE) skew $(ECO_AT_crs_top)

# hand-off views of the changed lane and of the strip with it; the strip's timing views are
# written again, since they read the changed lane's
ECO_HANDOFF = $(BUILD)/eco/ubin_overflow/handoff
ECO_TOP_VIEW_RUN = $(ECO_TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl ABSTRACT_SOURCE=6_final

.PHONY: eco-handoff
eco-handoff: eco-layout eco-top
	$(ECO_TOP_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(ECO_TOP_VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	$(ECO_TOP_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(call copy_handoff,crs_lane,$(ECO_LANE),$(ECO_HANDOFF)/crs_lane)
	$(call copy_handoff,crs_top,$(ECO_TOP),$(ECO_HANDOFF)/crs_top)
