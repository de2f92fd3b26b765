export DESIGN_NAME = crs_lane
export DESIGN_NICKNAME = crs_lane
export PLATFORM = asap7
export FLOW_VARIANT = flow

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME = $(PROJECT_DIR)/build/crs_lane
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
-include $(PROJECT_DIR)/build/tech/crs_lane/tech.mk

# sources
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/crs_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/crs_lane.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SCAN_FREE = 1

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_CAP_PCT = 25
MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical libraries serve only the typical view, which the top's sign-off times
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# technology
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = $(TECH_LAYER_PARASITICS_FILE)
export FASTROUTE_TCL = $(TECH_FASTROUTE_TCL)

# floorplan
# 72 x 1.728 um keeps a mirrored copy on the top's M3 to M7 tracks; 526 rows of 0.27 um, with
# one row height above and below so that the rails stay inside the die. 17,670 um2 holds the
# memories' 7,384 um2 and about 5,300 um2 of cells after the clock tree at 52 % of the rest
export DIE_AREA = 0 0 124.416 142.020
export CORE_AREA = 0 0.270 124.416 141.750
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export SCAN_ENABLE = scan_en
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
# record bus at the north, where the north room leads it into the record pairs' channels; links
# beside the chunk column; ring, reset and scan toward the walker and program store in the south
export PIN_PLAN = {left 0.58 1.00 bus_*} {left 0.28 0.58 link_*} {left 0.00 0.28 ring_* core_* lane_id* scan_*}

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export RECORD_PIN_CHANNEL = 14
export MACRO_NORTH_ROOM = 14
export MACRO_EDGE_CHANNEL = 10.7
# memories that stand side by side keep this gap, since their M4 pin shapes reach the edges
export MACRO_GAP = 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pin_channels.tcl
export PIN_CHANNEL_FANOUT = 6
export MEMORY_PIN_ROOM = 2

# taps and grid
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_post.tcl
export PDN_PIN_LAYER = M5
# the memories' M4 supply pins are the M4 straps: pdngen finds no via from the 18 nm M2 rails to
# M4 straps over the rows (PDN-0110), and rails beside them lose their M5 stacks (PDN-0179)
# the strip feeds each M5 strap only where its M8 straps cross it, every 8.1 um; straps of 0.408 um
# (a width that the kit allows on M5) hold the lane's drop to 0.5% from there, where 0.12 and
# 0.216 um read 0.77% and 0.65% at the program store and the clock buffers (run record lane-10)
export PDN_STRAPS = {M5 0.408 0.072 5.4 0.3}
export PDN_CONNECTS = {M1 M2} {M2 M5}
export PDN_MACRO_CONNECTS = {fakeram* {M4 M5}}

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export SCAN_CHAINS = {core_clk 4 0}
export SCAN_ROW_PITCH = 2.16
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
# setup margins by stage, the clock latencies that placement times against and the port skews,
# derived from the level's last routed layout: each stage repairs to its margin, and its slack less
# the margin is what the stage reports
include $(PROJECT_DIR)/flow/crs_lane/margins.mk
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# placement repairs hold to the flow's margin, under a name of its own because the stock
# placement steps drop HOLD_SLACK_MARGIN
export PLACE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# clock tree
# leaves of BUFx4 gave up to 78 ps of clock slew at TT after routing, against sign-off's 60 ps, so
# the lane's tree is built of BUFx8 and larger and aims at 30 ps at SS
export CTS_BUF_LIST = $(filter-out BUFx4% BUFx5%,$(TECH_CTS_BUF_LIST))
# the tree builder trades skew for slack unless bounded; 30 ps leaves the rest of the strip's 100 ps
# to the top and routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -max_skew 30 \
	-sink_clustering_max_diameter 20 -max_slew 30
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_DETACH_MASTERS = fakeram*
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# chains ordered again along the built tree, ahead of its hold repair, so that a shift hop
# shares its leaf: stitched before the tree, half the hops crossed leaves and took hold buffers
export SCAN_REORDER = 1
# global route
# with the wide supply straps the routed nets detour on M5, and seven pins ended over the slew
# limit that repair had met on the estimate (run record lane-10-feeds). repair at global route
# keeps 30 % of slew and 20 % of capacitance in hand; the same margins from placement on buffered
# so many nets that detailed routing ended with 252 shorts
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

