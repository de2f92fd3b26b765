export DESIGN_NAME = crs_top
export DESIGN_NICKNAME = crs_top
export PLATFORM = asap7
export FLOW_VARIANT = flow

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME = $(PROJECT_DIR)/build/crs_top
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
-include $(PROJECT_DIR)/build/tech/crs_top/tech.mk
# the lane's views: its routed layout with the 8-byte UBIN ECO, as the project's make passes them
LANE ?= $(PROJECT_DIR)/build/crs_lane/results/asap7/crs_lane/ubin_overflow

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
# the typical libraries serve only the strip's own typical view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE)/crs_lane_typical.lib
# the lanes' own GDS is merged in, so that the top's GDS holds the partition as drawn
export ADDITIONAL_GDS = $(LANE)/6_final.gds

# technology
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TECH_LAYER_PARASITICS_FILE)
export FASTROUTE_TCL = $(TECH_FASTROUTE_TCL)

# floorplan
# seven lanes of 124.416 um, five channels of 11.904 um and a center of 170.112 um between the west
# and east lanes, with about 6 um at each end for the ring pins' buffers; the lanes' 142.02 um and
# four rows above and below them. 1,112.544 x 144.72 um is 161,007 um2 at 7.69 to 1; the center
# holds about 9,250 um2 of cells after placement, 38 % of it
export DIE_AREA = 0 0 1112.544 144.720
export CORE_AREA = 0 0.270 1112.544 144.450
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export SCAN_ENABLE = scan_en
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# each lane's scan pins stand over it, so that its chains reach the ports within the port budget,
# and the record and column pins stand over the center; of two regions that name a port the first
# holds it
export PIN_PLAN = {top over crs_lane scan_in* scan_out*} {top center 0.0 1.0 rec_* core_* scan_*} \
	{bottom center 0.0 1.0 col_*} {left 0.00 1.00 ring_*}

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export LANE_CHANNEL = 11.904
export CENTER_WIDTH = 170.112
export LANE_GRID = 0.192
# the lanes' south edge, on LANE_GRID in the middle of the core. the mesh's M8 straps cross the
# lanes' M5 pins on rows fixed from it, where the lane's own drop check feeds the lane
# (scripts/lane_feeds.py)
export LANE_ROW_Y = 1.344
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/keepouts.tcl
export MEMORY_PIN_ROOM = 2

# taps and grid
# M5 straps feed the top's own rows; the M8 and M9 mesh takes the lanes' M5 pins by stacked vias.
# the mesh is sized against the bump array in the specification
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_post.tcl
export PDN_PIN_LAYER = M9
export PDN_STRAPS = {M5 0.12 0.072 5.4 0.3} {M8 1.6 1.0 8.1 1.0} {M9 1.6 1.0 6.25 1.0}
# a stack from M5 to M8 has an M6 pad as tall as its cut array, and M6 may be no taller than
# 0.64 um, so the stacks keep to seven rows (0.534 um) under the 1.6 um straps. the cut pitches
# hold V6 and V7 cuts 45 nm apart and V8 cuts 57 nm, which the default arrays break
export PDN_CONNECTS = {M1 M2} {M2 M5} {M5 M8 -cut_pitch {0.08 0.08} -max_rows 7} \
	{M8 M9 -cut_pitch {0.114 0.114}}
export PDN_MACRO_CONNECTS = {crs_lane {M5 M8 -cut_pitch {0.08 0.08} -max_rows 7}}

# placement
# the links and the ring cross whole lanes between repeaters, on wires whose extracted slew came out
# well above the estimate, so repair keeps 30 % of slew and 20 % of capacitance in hand
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.65
# the center's modules stand in bands across it in the order of the data: the framer below the
# record pins, the ring master, and the gatherer above the column pins. each lane's bus slice keeps
# to a strip beside its bus pins, a channel wide. the regions hold through global placement alone,
# and global placement keeps none of its own buffering, since its buffers would join no region
# and be pushed out of the center
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/strip_regions.tcl
export CENTER_BANDS = {u_framer 0.3 1.0} {u_ring_master 0.25 0.3} {u_gatherer 0.0 0.25}
export CENTER_PORT_ROOM = 2
export LANE_SLICE_PINS = bus_*
export LANE_SLICE_DENSITY = 0.38
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export SCAN_CHAINS = {core_clk 4 -5} {ring_clk 1 -1}
export SCAN_ROW_PITCH = 2.16
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# a chain that walked whole rows would cross every lane on each row, and its wire would load a
# functional output on each crossing; it keeps to one stretch between lanes at a time, and the
# few long hops left get a buffer
export SCAN_BETWEEN_BLOCKS = 1
export SCAN_HOP_BUFFER = BUFx2_ASAP7_75t_L 20
export SCAN_SYNC_FIRST = *_sync.stage*
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
# setup margins by stage, the clock latencies that placement times against and the port skews,
# derived from the level's last routed layout: each stage repairs to its margin, and its slack less
# the margin is what the stage reports
include $(PROJECT_DIR)/flow/crs_top/margins.mk
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# placement repairs hold to the flow's margin, under a name of its own because the stock
# placement steps drop HOLD_SLACK_MARGIN
export PLACE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# clock tree
export CTS_BUF_LIST = $(TECH_CTS_BUF_LIST)
# the tree builder trades skew for slack unless bounded; 30 ps leaves the rest of the strip's 100 ps
# to the partitions and routing
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -max_skew 30
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_DETACH_MASTERS = fakeram*
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# chains ordered again along the built tree, ahead of its hold repair, so that a shift hop
# shares its leaf: stitched before the tree, half the hops crossed leaves and took hold buffers
export SCAN_REORDER = 1
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
# the lane's registers and their mean clock latency at SS and FF, midway between early and late, on
# the lane that the strip holds (make register-latency LEVEL=crs_lane); the tree stage counts them
# into the strip's mean arrival, from which flat timing takes the inputs' hold reference
export BLOCK_REGISTER_LATENCY = crs_lane 6967 219.4 127.4
# the tree stage delays the earlier lanes' clock pins with this cell until they meet the latest
export BLOCK_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# about 14,500 of the top's endpoints need hold buffers after the tree, mostly the queues' flop to
# flop paths at FF; at the default cap of 20 % of the cells the tree stage stopped short and global
# route added 7,264 more, on the scan outputs among others, where they cost up to 250 ps of setup
# that the tree stage had not seen
export HOLD_BUFFER_PERCENT = 50
