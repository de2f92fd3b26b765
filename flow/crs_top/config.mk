export DESIGN_NAME = crs_top
export DESIGN_NICKNAME = crs_top
export PLATFORM = asap7
export FLOW_VARIANT = flow

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME = $(PROJECT_DIR)/build/crs_top
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
-include $(PROJECT_DIR)/build/tech/crs_top/tech.mk
LANE = $(PROJECT_DIR)/build/crs_lane/results/asap7/crs_lane/flow

# sources
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/crs_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/crs_top.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_FREE = 1

# libraries
# the lanes are the placed partition's abstract and its views, one written per corner
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_CAP_PCT = 25
export ADDITIONAL_LEFS = $(LANE)/crs_lane.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE)/crs_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE)/crs_lane_fast.lib
export ADDITIONAL_LIBS = $(LANE)/crs_lane_slow.lib
export GDS_ALLOW_EMPTY = crs_lane

# technology
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TECH_LAYER_PARASITICS_FILE)
export FASTROUTE_TCL = $(TECH_FASTROUTE_TCL)

# floorplan
# eight lanes of 145.152 um, six channels of 11.904 um and a center of 153.6 um, with 5.96 um at
# each end for the ring pins' buffers; the lanes' 121.5 um and a row height above and below
# the center holds about 9,700 um2 of cells after scan insertion, the framer 7,200 of them
export DIE_AREA = 0 0 1398.168 124.200
export CORE_AREA = 0 0.270 1398.168 123.930
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE = scan_en
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# each lane's scan pins stand over it, so that its chains reach the ports within the port budget;
# of two regions that name a port the first holds it
export PIN_PLAN = {top over g_lane\[0\].u_lane scan_in\[0\] scan_in\[1\] scan_in\[2\] scan_in\[3\] scan_out\[0\] scan_out\[1\] scan_out\[2\] scan_out\[3\]} \
	{top over g_lane\[1\].u_lane scan_in\[4\] scan_in\[5\] scan_in\[6\] scan_in\[7\] scan_out\[4\] scan_out\[5\] scan_out\[6\] scan_out\[7\]} \
	{top over g_lane\[2\].u_lane scan_in\[8\] scan_in\[9\] scan_in\[10\] scan_in\[11\] scan_out\[8\] scan_out\[9\] scan_out\[10\] scan_out\[11\]} \
	{top over g_lane\[3\].u_lane scan_in\[12\] scan_in\[13\] scan_in\[14\] scan_in\[15\] scan_out\[12\] scan_out\[13\] scan_out\[14\] scan_out\[15\]} \
	{top over g_lane\[4\].u_lane scan_in\[16\] scan_in\[17\] scan_in\[18\] scan_in\[19\] scan_out\[16\] scan_out\[17\] scan_out\[18\] scan_out\[19\]} \
	{top over g_lane\[5\].u_lane scan_in\[20\] scan_in\[21\] scan_in\[22\] scan_in\[23\] scan_out\[20\] scan_out\[21\] scan_out\[22\] scan_out\[23\]} \
	{top over g_lane\[6\].u_lane scan_in\[24\] scan_in\[25\] scan_in\[26\] scan_in\[27\] scan_out\[24\] scan_out\[25\] scan_out\[26\] scan_out\[27\]} \
	{top over g_lane\[7\].u_lane scan_in\[28\] scan_in\[29\] scan_in\[30\] scan_in\[31\] scan_out\[28\] scan_out\[29\] scan_out\[30\] scan_out\[31\]} \
	{top 0.44 0.56 rec_* core_* scan_*} {bottom 0.445 0.555 col_*} {left 0.00 1.00 ring_*}

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export LANE_CHANNEL = 11.904
export CENTER_WIDTH = 153.6
export LANE_GRID = 0.192
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export MEMORY_PIN_ROOM = 2

# taps and grid
# M5 straps feed the top's own rows; the M8 and M9 mesh takes the lanes' M5 pins by stacked vias
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_check.tcl
export PDN_PIN_LAYER = M9
export PDN_STRAPS = {M5 0.12 0.072 5.4 0.3} {M8 0.8 0.4 10.8 2.0} {M9 1.6 0.8 25.0 5.0}
export PDN_CONNECTS = {M1 M2} {M2 M5} {M5 M8} {M8 M9 -cut_pitch {0.114 0.114}}
export PDN_MACRO_CONNECTS = {crs_lane {M5 M8}}

# placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export SCAN_CHAINS = {core_clk 4 32} {ring_clk 1 36}
export SCAN_ROW_PITCH = 2.16
export SCAN_SYNC_FIRST = *_sync.stage*
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
export PLACE_SETUP_MARGIN = 40
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUF_LIST)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_DETACH_MASTERS = fakeram*
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
