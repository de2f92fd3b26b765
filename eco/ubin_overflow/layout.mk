# the change as an ECO on the routed lane of release 1.3, a flow variant of its own beside it
ECO_DIR = $(PROJECT_DIR)/eco/ubin_overflow
ECO_VARIANT = ubin_overflow
ECO_LANE = $(LANE_ECO_RESULTS)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/crs_lane/config.mk \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(TECH_DONT_USE_CELLS)' \
	FLOW_VARIANT=$(ECO_VARIANT) ECO_DIR=$(ECO_DIR)
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(ECO_DIR)/$(1).tcl RUN_LOG_NAME_STEM=eco_$(2)
ECO_SCRIPTS = $(ECO_DIR)/common.tcl
ECO_VIEW_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl ABSTRACT_SOURCE=6_final

# synthesis of the changed RTL (the copy of source.mk) as the lane's, for the equivalence
ECO_SYNTH_DIR = $(BUILD)/eco/ubin_overflow/synth


# each step's wall time, for the run record
ECO_TIMES = $(ECO_LANE)/eco_times.txt
eco_timed = start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(($$(date +%s) - start)) s" >> $(ECO_TIMES); exit $$status

.PHONY: eco-edit eco-route eco-repair eco-final eco-views eco-layout eco-equivalence-released

# the measurements' own make reads the level's targets at the ECO's folders, and leaves these out
ifndef ECO_MEASURING

# start: the routed lane of release 1.3, copied when its content changes
$(ECO_LANE)/eco_0_start.odb: FORCE | $(LANE_FLOW_RESULTS)/6_final.gds
	mkdir -p $(ECO_LANE)
	cmp -s $(LANE_FLOW_RESULTS)/6_final.odb $@ || cp $(LANE_FLOW_RESULTS)/6_final.odb $@
	cmp -s $(LANE_FLOW_RESULTS)/6_final.sdc $(ECO_LANE)/eco_0_start.sdc || cp $(LANE_FLOW_RESULTS)/6_final.sdc $(ECO_LANE)/eco_0_start.sdc

# the gates of the change, in free sites beside their logic
eco-edit: $(ECO_LANE)/eco_1_edit.odb

$(ECO_LANE)/eco_1_edit.odb: $(ECO_LANE)/eco_0_start.odb $(ECO_DIR)/edit.tcl $(ECO_SCRIPTS)
	rm -f $(ECO_TIMES)
	$(call eco_timed,edit,$(call ECO_RUN,edit,1_edit))

# global and detailed routes of the touched nets
eco-route: $(ECO_LANE)/eco_2_route.odb

$(ECO_LANE)/eco_2_route.odb: $(ECO_LANE)/eco_1_edit.odb $(ECO_DIR)/route.tcl $(ECO_SCRIPTS)
	$(call eco_timed,route,$(call ECO_RUN,route,2_route) ECO_ROUTE_FROM=eco_1_edit ECO_ROUTE_TO=eco_2_route)

# setup and hold repair of what the change made miss, by new and larger cells alone
eco-repair: $(ECO_LANE)/5_route.odb

$(ECO_LANE)/5_route.odb: $(ECO_LANE)/eco_2_route.odb $(ECO_DIR)/repair.tcl $(ECO_SCRIPTS)
	$(call eco_timed,repair,$(call ECO_RUN,repair,3_repair))

# extraction, final database and GDS, as the lane's own final stage
eco-final: $(ECO_LANE)/6_final.gds

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/5_route.odb
	$(call eco_timed,extraction,$(ECO_ORFS) do-finish)
	$(call eco_timed,gds,$(ECO_ORFS) do-gds && python3 $(PROJECT_DIR)/scripts/gds_prefix_vias.py --prefix crs_lane_ $@)


# abstract and timing views, one corner a session
eco-views: $(ECO_LANE)/crs_lane.lef

$(ECO_LANE)/crs_lane.lef: $(ECO_LANE)/6_final.gds $(PROJECT_DIR)/flow/scripts/write_views.tcl $(ABSTRACT_INPUTS_crs_lane)
	echo 6_final > $(ECO_LANE)/views.stage
	$(call eco_timed,views_fast,$(ECO_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast)
	$(call eco_timed,views_typical,$(ECO_VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical)
	$(call eco_timed,views_slow,$(ECO_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow)
	python3 $(PROJECT_DIR)/scripts/lane_feeds.py --cut-lef $@

eco-layout: eco-views

# the changed layout against release 1.3's netlist, where sign-off's equivalence must fail on the
# overflow test's enable alone
ECO_RELEASED_DIR = $(BUILD)/eco/ubin_overflow/equivalence_released

eco-equivalence-released:
	mkdir -p $(dir $(ECO_RELEASED_DIR))
	signoff run $(PROJECT_DIR)/signoff/crs_lane_ubin_overflow.toml --only equiv -j 4 \
	-D synth=build/crs_lane/synth/crs_lane.v --out $(ECO_RELEASED_DIR) | tee $(ECO_RELEASED_DIR).log; true
	grep -q "^FAIL  equiv" $(ECO_RELEASED_DIR).log
	grep -q "fail registers: 1 of .* differ from the synthesised netlist: u_decimal_converter.flags_pipe\[0\]\[2\]$$" $(ECO_RELEASED_DIR).log

# synthesis of the changed RTL
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory synth LEVEL=crs_lane SYNTH_DIR=$(ECO_SYNTH_DIR) \
	RTL_FILES="$(addprefix $(ECO_SOURCE)/,$(RTL_crs_lane))"


endif

# the project's own measurements and simulations of the changed lane; the strip's targets read
# the changed lane by default
ECO_MEASURE_DIR = $(BUILD)/eco/ubin_overflow/measure
ECO_AT_crs_lane = LEVEL=crs_lane RESULTS=$(ECO_LANE) LANE_RESULTS=$(ECO_LANE) MEASURE_DIR=$(ECO_MEASURE_DIR)/crs_lane \
	SCAN_SHIFT_DIR=$(ECO_MEASURE_DIR)/crs_lane/scan_shift FOUR_STATE_DIR=$(ECO_MEASURE_DIR)/crs_lane/four_state
ECO_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile ECO_MEASURING=1

.PHONY: eco-measure eco-rc-correlation eco-scan-shift eco-four-state
eco-measure:
	$(ECO_MAKE) -k measure-utilization measure-slvt-share $(ECO_AT_crs_lane)

# the change's global routes are those of its routing stage
eco-rc-correlation:
	$(ECO_MAKE) rc-correlation $(ECO_AT_crs_lane) NET_CAPS_STAGE=eco_2_route

eco-scan-shift:
	$(ECO_MAKE) scan-shift $(ECO_AT_crs_lane)

eco-four-state:
	$(ECO_MAKE) four-state-final $(ECO_AT_crs_lane)

# the change's cells and their routed nets in the lane
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_LANE)/6_final.def IMAGE_FILE=$(ECO_LANE)/eco_routed.png \
	IMAGE_AREA="78 4 106 36" LEF_FILES="$(TECH_LEF_FILES)" openroad -no_init -exit $(ECO_DIR)/picture.tcl
