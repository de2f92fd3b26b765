SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LEVEL ?= crs_lane
.DEFAULT_GOAL := place
PROJECT_DIR := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD = $(PROJECT_DIR)/build

include $(PROJECT_DIR)/tools/tools.mk

CONFIG = $(PROJECT_DIR)/flow/$(LEVEL)/config.mk
TECH_DIR = $(BUILD)/tech/$(LEVEL)
WORK = $(BUILD)/$(LEVEL)
SYNTH_DIR = $(WORK)/synth
RESULTS = $(WORK)/results/asap7/$(LEVEL)/flow
# the measurement scripts in flow/scripts read layouts and change none
MEASURE_TCL = %/endpoint_slack.tcl %/net_caps.tcl %/flat_timing.tcl %/clock_arrivals.tcl %/hold_hops.tcl
FLOW_FILES = $(CONFIG) $(PROJECT_DIR)/flow/$(LEVEL)/margins.mk $(filter-out $(MEASURE_TCL),$(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl))

-include $(TECH_DIR)/tech.mk

# sources
PACKAGE = rtl/common/crs_pkg.sv
COMMON = $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard rtl/common/*.sv))
# the lane has no crossing, so the synchronizers are the top's alone
RTL_crs_lane = $(filter-out %/crs_reset_sync.sv %/crs_sync.sv,$(COMMON)) $(wildcard rtl/lane/*.sv)
RTL_crs_top = $(COMMON) $(wildcard rtl/top/*.sv)
CLOCKS_crs_lane = core_clk
CLOCKS_crs_top = core_clk ring_clk
SDC_crs_lane = $(PROJECT_DIR)/constraints/crs_lane.sdc
SDC_crs_top = $(PROJECT_DIR)/constraints/crs_top.sdc
RTL_FILES = $(RTL_$(LEVEL))

# the record buffer keeps its border in synthesis, so that its ping and pong read select stays a
# two-input mux that can stand in the memories' pin channel, where it halves the wires leaving it
KEEP_MODULES_crs_lane = crs_record_buffer
# the reset synchronizers keep theirs, so that the scan bypass stays one multiplexer that the
# functional mode's case analysis closes; merged into the logic, it let the raw reset reach flops
KEEP_MODULES_crs_top = crs_reset_sync
KEEP_MODULES = $(KEEP_MODULES_$(LEVEL))

# the lane as a hardened block of the top, by its abstract and its views: the routed lane of
# release 1.3 with the 8-byte UBIN change made as an ECO (eco/ubin_overflow), or with
# VIEW_STAGE=3_place the placed lane's early views, which the top's synthesis and early checks can
# start from
LANE_FLOW_RESULTS = $(BUILD)/crs_lane/results/asap7/crs_lane/flow
LANE_ECO_RESULTS = $(BUILD)/crs_lane/results/asap7/crs_lane/ubin_overflow
LANE_RESULTS = $(if $(filter 3_place,$(VIEW_STAGE)),$(LANE_FLOW_RESULTS),$(LANE_ECO_RESULTS))
LANE_VIEWS = $(LANE_RESULTS)/crs_lane.lef $(foreach corner,slow fast typical,$(LANE_RESULTS)/crs_lane_$(corner).lib)
BLOCK_VIEWS_crs_top = $(LANE_VIEWS)
BLOCK_VIEWS = $(BLOCK_VIEWS_$(LEVEL))

ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) LANE=$(LANE_RESULTS)
ORFS = $(ORFS_BASE) DONT_USE_CELLS='$(TECH_DONT_USE_CELLS)'
write_def = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: tech synth floorplan place cts grt route final views equivalence floorplan-check floorplan-check-outline \
	floorplan-check-bad flow-checks-bad \
	flow-checks-bad-supply report picture clean

# technology set-up
tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: $(PROJECT_DIR)/flow/tech/make_tech.tcl $(CONFIG) $(wildcard $(PROJECT_DIR)/flow/tech/layer_rc_$(LEVEL).tcl)
	$(ORFS_BASE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/tech/make_tech.tcl TECH_OUT=$(TECH_DIR) RUN_LOG_NAME_STEM=tech

# synthesis
synth: $(SYNTH_DIR)/$(LEVEL).v

$(SYNTH_DIR)/$(LEVEL).v: $(RTL_FILES) $(SDC_$(LEVEL)) $(PROJECT_DIR)/tools/synth.tcl $(TECH_DIR)/tech.mk $(BLOCK_VIEWS)
	rm -f $@
	$(run_synthesis)
	test -s $@

# floorplan, macros, taps, grid and scan swap
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/$(LEVEL).v $(SDC_$(LEVEL)) $(FLOW_FILES) $(BLOCK_VIEWS)
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,2_floorplan)

# placement, scan stitch and placement repair
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(call write_def,3_place)

# clock tree
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call write_def,4_cts)

# global route, with repair on its parasitics
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-grt
	$(call write_def,5_1_grt)

# detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, extraction, netlist and GDS
final: $(RESULTS)/6_final.gds

# a hardened block's via cells take its name, so that the parent's GDS merge keeps them apart
# from the parent's own vias of the same name (run record release-03-signoff)
GDS_POST_crs_lane = python3 $(PROJECT_DIR)/scripts/gds_prefix_vias.py --prefix crs_lane_ $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(GDS_POST_$(LEVEL))

# abstract and timing views, one corner a session
# the routed layout with its extraction by default; VIEW_STAGE=3_place gives early views of the
# placed partition, which the top's synthesis and early checks can start from
VIEW_STAGE ?= 6_final
VIEW_SOURCE_6_final = $(RESULTS)/6_final.gds
VIEW_SOURCE_3_place = $(RESULTS)/3_place.odb
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl ABSTRACT_SOURCE=$(VIEW_STAGE)

# the lane's supply pins in its abstract are the landing areas of the strip's stacks, where the top
# feeds it, so that the top's drop analysis draws the lane's current there
ABSTRACT_PINS_crs_lane = python3 $(PROJECT_DIR)/scripts/lane_feeds.py --cut-lef $(RESULTS)/crs_lane.lef
ABSTRACT_INPUTS_crs_lane = $(PROJECT_DIR)/scripts/lane_feeds.py $(PROJECT_DIR)/flow/crs_top/config.mk $(CONFIG)

views: $(RESULTS)/$(LEVEL).lef

$(RESULTS)/$(LEVEL).lef: $(VIEW_SOURCE_$(VIEW_STAGE)) $(PROJECT_DIR)/flow/scripts/write_views.tcl $(ABSTRACT_INPUTS_$(LEVEL))
	echo $(VIEW_STAGE) > $(RESULTS)/views.stage
	$(VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	$(VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(ABSTRACT_PINS_$(LEVEL))

# the lane's views for the top, made or brought up to date by the lane's own targets
ifneq ($(LEVEL),crs_lane)
$(LANE_VIEWS) &: FORCE
	$(if $(filter 3_place,$(VIEW_STAGE)),$(MAKE) --no-print-directory views LEVEL=crs_lane VIEW_STAGE=3_place,\
	$(MAKE) --no-print-directory eco-layout)
endif

FORCE:

# hand-off views of a level in build/LEVEL/handoff: GDS, abstract, Liberty at SS, TT and FF, the
# final netlist, the extraction and the constraints of both modes. the kit has one set of
# extraction rules, so one SPEF serves the three corners
HANDOFF_DIR = $(WORK)/handoff
HANDOFF_CORNERS = slow:SS typical:TT fast:FF

# the hand-off constraints are the flow's as sign-off reads them after the tree, written with each
# port budget's reference pin named, so that they read alone (scripts/handoff_sdc.py)
# sta loads every corner: the kit's cells as the flow's configuration lists them, then the level's
# blocks, the lane's memories or the strip's lanes by the views that the strip was laid out on
flow_value = $(filter-out $(1):,$(shell MAKEFLAGS= $(ORFS_BASE) print-$(1)))
corner_flow = $(firstword $(subst :, ,$(1)))
corner_kit = $(lastword $(subst :, ,$(1)))
KIT_LIBERTY_slow = WC_NLDM_LIB_FILES
KIT_LIBERTY_typical = TC_NLDM_LIB_FILES
KIT_LIBERTY_fast = BC_NLDM_LIB_FILES
block_liberty_crs_lane = $(call flow_value,ADDITIONAL_LIBS)
block_liberty_crs_top = $(LANE_RESULTS)/crs_lane_$(1).lib
sdc_liberty = $(foreach pair,$(HANDOFF_CORNERS),--liberty $(call corner_kit,$(pair))='$(strip \
	$(call flow_value,$(KIT_LIBERTY_$(call corner_flow,$(pair)))) $(call block_liberty_$(1),$(call corner_flow,$(pair))))')
HANDOFF_SDC = python3 $(PROJECT_DIR)/scripts/handoff_sdc.py

.PHONY: handoff handoff-level
# the lane's are those of the lane that the strip holds, with the ECO
handoff:
	$(MAKE) --no-print-directory eco-layout
	$(call copy_handoff,crs_lane,$(LANE_ECO_RESULTS),$(BUILD)/crs_lane/handoff)
	$(MAKE) --no-print-directory handoff-level LEVEL=crs_top

# the views of level $(1) in folder $(2), copied to folder $(3)
define copy_handoff
	rm -rf $(3)
	mkdir -p $(3)
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/$(1).lef $(3)/$(1).lef
	$(foreach pair,$(HANDOFF_CORNERS),cp $(2)/$(1)_$(firstword $(subst :, ,$(pair))).lib \
	  $(3)/$(1)_$(lastword $(subst :, ,$(pair))).lib;)
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.spef $(3)/$(1).spef
	$(HANDOFF_SDC) write --design $(1) --netlist $(2)/6_final.v --spef $(2)/6_final.spef $(call sdc_liberty,$(1)) \
	  --mode func=$(PROJECT_DIR)/constraints/$(1).sdc --mode shift=$(PROJECT_DIR)/constraints/$(1)_shift.sdc \
	  --out $(3) --work $(3)_sdc
	cd $(3) && sha256sum * > SHA256SUMS
	ls -l $(3)
endef

handoff-level: $(RESULTS)/6_final.gds
	if [ "$$(cat $(RESULTS)/views.stage 2>/dev/null)" != 6_final ]; then rm -f $(RESULTS)/$(LEVEL).lef; fi
	$(MAKE) --no-print-directory views LEVEL=$(LEVEL) VIEW_STAGE=6_final
	$(call copy_handoff,$(LEVEL),$(RESULTS),$(HANDOFF_DIR))

# the hand-off constraints of a level read alone in sta, against the flow's read as sign-off reads
# them, one session a corner: the worst setup and hold slack of each port group and of the register
# paths must agree within the tolerance, since the hand-off names one reference pin for the three
# corners where sign-off finds one at each
HANDOFF_SDC_TOLERANCE_PS = 2
HANDOFF_SDC_MODES = func=$(PROJECT_DIR)/constraints/$(LEVEL).sdc,$(HANDOFF_DIR)/$(LEVEL)_func.sdc \
	shift=$(PROJECT_DIR)/constraints/$(LEVEL)_shift.sdc,$(HANDOFF_DIR)/$(LEVEL)_shift.sdc
HANDOFF_SDC_WORK = $(WORK)/handoff_sdc_check

.PHONY: handoff-sdc-check handoff-sdc-check-bad
handoff-sdc-check:
	mkdir -p $(HANDOFF_SDC_WORK)
	$(HANDOFF_SDC) check --design $(LEVEL) --netlist $(HANDOFF_DIR)/$(LEVEL).v --spef $(HANDOFF_DIR)/$(LEVEL).spef \
	$(call sdc_liberty,$(LEVEL)) $(addprefix --mode ,$(HANDOFF_SDC_MODES)) \
	--tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --work $(HANDOFF_SDC_WORK) | tee $(HANDOFF_SDC_WORK)/check.log

# the bad input is the lane's functional constraints without the helper, with propagated clocks and
# the budgets counted from the clock's source, which the check must fail on the port groups
HANDOFF_SDC_BAD_WORK = $(BUILD)/crs_lane/handoff_sdc_bad
handoff-sdc-check-bad:
	mkdir -p $(HANDOFF_SDC_BAD_WORK)
	! $(MAKE) --no-print-directory handoff-sdc-check LEVEL=crs_lane HANDOFF_SDC_WORK=$(HANDOFF_SDC_BAD_WORK) \
	HANDOFF_SDC_MODES=func=$(PROJECT_DIR)/constraints/crs_lane.sdc,$(PROJECT_DIR)/tests/cases/crs_lane_clock_source.sdc \
	2>&1 | tee $(HANDOFF_SDC_BAD_WORK)/bad.log
	grep -q "func inputs core_clk SS setup: the hand-off's slack .* differs" $(HANDOFF_SDC_BAD_WORK)/bad.log


# equivalence of the last netlist of placement against the source
EQUIVALENCE_DIR = $(WORK)/equivalence
EQUIVALENCE_NETLIST = $(RESULTS)/3_place.v

equivalence: $(EQUIVALENCE_NETLIST)
	$(run_equivalence)

$(EQUIVALENCE_NETLIST): $(RESULTS)/3_place.odb
	ODB_FILE=$(RESULTS)/3_place.odb VERILOG_FILE=$@ REMOVE_CELLS="TAPCELL*" \
	$(ROUTER) -exit $(PROJECT_DIR)/flow/scripts/write_netlist.tcl

# floorplan and scan targets on the placed layout
CHECK = python3 $(PROJECT_DIR)/scripts/check_floorplan.py --lef $(TECH_LEF_FILES)

floorplan-check: $(RESULTS)/3_place.odb
	$(CHECK) --config $(CONFIG) --def $(RESULTS)/3_place.def

# the outline of both levels against their area goals and the strip's aspect, from the settings
floorplan-check-outline: $(TECH_DIR)/tech.mk
	$(CHECK) --config $(PROJECT_DIR)/flow/crs_lane/config.mk
	$(CHECK) --config $(PROJECT_DIR)/flow/crs_top/config.mk

floorplan-check-bad: $(TECH_DIR)/tech.mk
	mkdir -p $(WORK)
	! $(CHECK) --config $(PROJECT_DIR)/flow/crs_lane/config.mk --def $(PROJECT_DIR)/tests/cases/crs_lane_bad_floorplan.def \
	| tee $(WORK)/floorplan_bad.log
	grep -q "misses in $(PROJECT_DIR)/tests/cases/crs_lane_bad_floorplan.def" $(WORK)/floorplan_bad.log
	! $(CHECK) --config $(PROJECT_DIR)/flow/crs_lane/config.mk --def $(PROJECT_DIR)/tests/cases/crs_lane_bad_outline.def \
	| tee $(WORK)/floorplan_bad_outline.log
	grep -q "die area 18750 um2 is over the goal" $(WORK)/floorplan_bad_outline.log
	! $(CHECK) --config $(PROJECT_DIR)/flow/crs_top/config.mk --def $(PROJECT_DIR)/tests/cases/crs_top_bad_outline.def \
	| tee -a $(WORK)/floorplan_bad_outline.log
	grep -q "aspect 10.30 to 1 lies outside" $(WORK)/floorplan_bad_outline.log

# the checks of global placement on a saved placement, once with a constraint that matches nothing
# and once with a cell whose supply pins no connection rule names; each must fail for its reason
CHECKS_BAD = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/checks_saved.tcl REPORTS_DIR=$(WORK)/checks_bad

flow-checks-bad: $(RESULTS)/3_place.odb
	mkdir -p $(WORK)/checks_bad
	! $(CHECKS_BAD) FLOW_SDC_FILE=$(PROJECT_DIR)/tests/cases/crs_lane_unmatched.sdc \
	RUN_LOG_NAME_STEM=checks_bad 2>&1 | tee $(WORK)/checks_bad.log
	grep -q "match nothing" $(WORK)/checks_bad.log

flow-checks-bad-supply: $(RESULTS)/3_place.odb
	mkdir -p $(WORK)/checks_bad
	! $(CHECKS_BAD) CHECKS_EXTRA_LEF=$(PROJECT_DIR)/tests/cases/crs_lane_stray_supply.lef \
	RUN_LOG_NAME_STEM=checks_bad_supply 2>&1 | tee $(WORK)/checks_bad_supply.log
	grep -q "supply pin extra_crs_stray_supply/VDDX is unconnected" $(WORK)/checks_bad_supply.log

# figures of a saved stage
REPORT_STAGE ?= 3_place
report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/stage_report.tcl REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

# layout picture, of the die or of PICTURE_AREA (x0 y0 x1 y1 in um)
PICTURE_STAGE ?= 3_place
PICTURE_AREA ?=
PICTURE_SUPPLY ?= 0
PICTURE_NAME ?= $(PICTURE_STAGE)
picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/$(PICTURE_STAGE).def IMAGE_FILE=$(WORK)/$(PICTURE_NAME).png \
	IMAGE_AREA="$(PICTURE_AREA)" IMAGE_SUPPLY=$(PICTURE_SUPPLY) \
	LEF_FILES="$(TECH_LEF_FILES)" openroad -no_init -exit $(PROJECT_DIR)/scripts/layout_picture.tcl

clean:
	rm -rf $(WORK) $(TECH_DIR)

# measurements of the specification's targets that sign-off leaves out, one MEASURE line each
# the targets start no flow run; a missing stage fails its measurement
MEASURE_DIR = $(WORK)/measure
MEASURE_STAGE ?= 6_final
MEASURE_DEF = $(RESULTS)/$(MEASURE_STAGE).def
MEASURE = python3 $(PROJECT_DIR)/scripts/measure
LANES = $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/top/crs_top.sv)
SLACK_STAGES = 3_place 4_cts 5_1_grt
MEASURES_crs_lane = utilization slvt-share stage-slack
MEASURES_crs_top = channels slvt-share stage-slack

.PHONY: measure measure-selftest measure-utilization measure-channels measure-slvt-share measure-stage-slack
measure:
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/*.log $(MEASURE_DIR)/summary.txt
	status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(addprefix measure-,$(MEASURES_$(LEVEL))) || status=1; \
	cat $(foreach name,$(MEASURES_$(LEVEL)),$(MEASURE_DIR)/$(name).log) | grep "^MEASURE " | tee $(MEASURE_DIR)/summary.txt; \
	exit $$status

measure-utilization:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE)/utilization.py --def $(MEASURE_DEF) --lef $(TECH_LEF_FILES) --level $(LEVEL) | tee $(MEASURE_DIR)/utilization.log

measure-channels:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE)/channels.py --def $(MEASURE_DEF) --lef $(TECH_LEF_FILES) $(LANE_RESULTS)/crs_lane.lef --lanes $(LANES) \
	--level $(LEVEL) | tee $(MEASURE_DIR)/channels.log

measure-slvt-share:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE)/slvt_share.py --def $(MEASURE_DEF) --lef $(TECH_LEF_FILES) $(if $(filter crs_top,$(LEVEL)),$(LANE_RESULTS)/crs_lane.lef) \
	--level $(LEVEL) | tee $(MEASURE_DIR)/slvt-share.log

# endpoint slack of each stage with the parasitics that it sees, against the routed result
measure-stage-slack:
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/*.slack.csv
	for stage in $(SLACK_STAGES) 6_final; do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/endpoint_slack.tcl SLACK_STAGE=$$stage \
	  SLACK_FILE=$(MEASURE_DIR)/$$stage.slack.csv RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(MEASURE_DIR) \
	  LOG_DIR=$(MEASURE_DIR) RUN_LOG_NAME_STEM=slack_$$stage > /dev/null \
	  || echo "endpoint slack of $$stage failed, see $(MEASURE_DIR)/slack_$$stage.log"; \
	done
	$(MEASURE)/stage_slack.py --level $(LEVEL) --routed $(MEASURE_DIR)/6_final.slack.csv \
	$(foreach stage,$(SLACK_STAGES),$(MEASURE_DIR)/$(stage).slack.csv) | tee $(MEASURE_DIR)/stage-slack.log

measure-selftest:
	scripts/measure/selftest.sh
	FLAT_RUN='$(FLAT_RUN)' SELFTEST_OUT=$(WORK)/measure/selftest_rc $(PROJECT_DIR)/scripts/measure/selftest_rc.sh

# hold of the scan shift hops at FF, and the hold buffers by what they drive, against sign-off's
# cell area and power at SS; it reads the level's sign-off run, so it runs after one
SIGNOFF_DIR ?= $(BUILD)/signoff/$(LEVEL)
.PHONY: measure-hold-hops
measure-hold-hops:
	mkdir -p $(MEASURE_DIR)/hold_hops
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/hold_hops.tcl CORNERS=fast HOLD_HOPS_OUT=$(MEASURE_DIR)/hold_hops \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(MEASURE_DIR) LOG_DIR=$(MEASURE_DIR) RUN_LOG_NAME_STEM=hold_hops > /dev/null \
	|| echo "hold hops failed, see $(MEASURE_DIR)/hold_hops.log"
	$(MEASURE)/hold_hops.py --level $(LEVEL) --hops $(MEASURE_DIR)/hold_hops --signoff $(SIGNOFF_DIR) \
	| tee $(MEASURE_DIR)/hold-hops.log

# wire values fitted to the final extraction, and the global-route estimate against it
NET_CAPS = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/net_caps.tcl NET_CAPS_OUT=$(MEASURE_DIR)/net_caps \
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(MEASURE_DIR) LOG_DIR=$(MEASURE_DIR) RUN_LOG_NAME_STEM=net_caps
RC_FILE ?=

.PHONY: rc-derive rc-correlation rc-split flat-timing skew
rc-derive:
	mkdir -p $(MEASURE_DIR)
	$(NET_CAPS) NET_CAPS_RC= > /dev/null
	$(MEASURE)/derive_rc.py --def $(RESULTS)/6_final.def --spef $(RESULTS)/6_final.spef --probe $(MEASURE_DIR)/net_caps \
	--out $(MEASURE_DIR)/layer_rc_$(LEVEL).tcl | tee $(MEASURE_DIR)/rc-derive.log

# RC_FILE tries other values on top of the set-up's
rc-correlation:
	mkdir -p $(MEASURE_DIR)
	$(NET_CAPS) NET_CAPS_RC=$(RC_FILE) > /dev/null
	$(MEASURE)/rc_correlation.py --estimates $(MEASURE_DIR)/net_caps/estimates.txt \
	--lengths $(MEASURE_DIR)/net_caps/lengths.txt --spef $(RESULTS)/6_final.spef --def $(RESULTS)/6_final.def \
	--table $(MEASURE_DIR)/rc-correlation.txt | tee $(MEASURE_DIR)/rc-correlation.log

# the long nets that rc-correlation finds outside the band, split net by net by cause
rc-split:
	mkdir -p $(MEASURE_DIR)
	$(MEASURE)/rc_split.py --estimates $(MEASURE_DIR)/net_caps/estimates.txt --lengths $(MEASURE_DIR)/net_caps/lengths.txt \
	--guide $(RESULTS)/route.guide --def $(RESULTS)/6_final.def --spef $(RESULTS)/6_final.spef \
	--rc $(TECH_LAYER_PARASITICS_FILE) $(RC_FILE) --lef $(TECH_LEF_FILES) \
	--list $(MEASURE_DIR)/rc-split.txt | tee $(MEASURE_DIR)/rc-split.log

# setup margins by stage, placement latencies and port skews of a level, from its routed layout and
# the stage slack that make measure wrote, as the level's margins.mk; MARGINS_RUN names the run
MARGINS_RUN ?=
MARGINS_COMMIT ?= $(shell git -C $(PROJECT_DIR) rev-parse --short HEAD)
MARGINS_OUT ?= $(PROJECT_DIR)/flow/$(LEVEL)/margins.mk
ARRIVALS = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/clock_arrivals.tcl RESULTS_DIR=$(RESULTS) \
	REPORTS_DIR=$(MEASURE_DIR) LOG_DIR=$(MEASURE_DIR)

.PHONY: margins
margins:
	test -n "$(MARGINS_RUN)" || { echo "give MARGINS_RUN, the run that built the layout"; exit 1; }
	mkdir -p $(MEASURE_DIR)
	for corner in slow fast; do \
	  $(ARRIVALS) CORNERS=$$corner ARRIVAL_FILE=$(MEASURE_DIR)/arrivals_$$corner.csv RUN_LOG_NAME_STEM=arrivals_$$corner \
	  > /dev/null || exit 1; \
	done
	python3 $(PROJECT_DIR)/scripts/derive_margins.py --level $(LEVEL) --measure $(MEASURE_DIR) \
	--slow $(MEASURE_DIR)/arrivals_slow.csv --fast $(MEASURE_DIR)/arrivals_fast.csv \
	--run $(MARGINS_RUN) --commit $(MARGINS_COMMIT) -o $(MARGINS_OUT)

# mean clock latency of a level's registers at SS and FF; the lane's, on the layout that the strip
# holds, is the figure that the strip's flow counts into the strip's mean arrival
LATENCY_RESULTS = $(if $(filter crs_lane,$(LEVEL)),$(LANE_ECO_RESULTS),$(RESULTS))

.PHONY: register-latency
register-latency:
	mkdir -p $(MEASURE_DIR)
	for corner in slow fast; do \
	  $(ARRIVALS) RESULTS_DIR=$(LATENCY_RESULTS) CORNERS=$$corner ARRIVAL_FILE=$(MEASURE_DIR)/latency_$$corner.csv \
	  RUN_LOG_NAME_STEM=latency_$$corner | grep '^register_latency:' || exit 1; \
	done | tee $(MEASURE_DIR)/register-latency.log

# flat timing of the strip, one router session a mode and corner, and the core clock skew across it
TOP_RESULTS = $(BUILD)/crs_top/results/asap7/crs_top/flow
FLAT_DIR = $(BUILD)/crs_top/measure/flat
FLAT_CORNERS ?= slow fast typical
FLAT_JOBS ?= 2
FLAT_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/crs_top/config.mk \
	NUM_CORES=1 OPENROAD_EXE=$(PNR_EXE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/flat_timing.tcl \
	LOG_DIR=$(FLAT_DIR) RUN_LOG_NAME_STEM=flat_timing

flat-timing:
	mkdir -p $(FLAT_DIR)
	$(MEASURE)/flat_timing.py --run '$(FLAT_RUN)' --mode func=$(PROJECT_DIR)/constraints/crs_top.sdc \
	--mode shift=$(PROJECT_DIR)/constraints/crs_top_shift.sdc $(addprefix --corner ,$(FLAT_CORNERS)) \
	--top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	--lane-netlist $(LANE_RESULTS)/6_final.v --lane-spef $(LANE_RESULTS)/6_final.spef \
	--out $(FLAT_DIR) --jobs $(FLAT_JOBS) | tee $(FLAT_DIR)/flat-timing.log

skew:
	$(MEASURE)/core_skew.py --flat $(FLAT_DIR) --mode func --mode shift $(addprefix --corner ,$(FLAT_CORNERS)) \
	| tee $(FLAT_DIR)/skew.log

# the lane's feed points in its sign-off configuration, against the strip's mesh and the lane's
# straps in the flow's configurations; the bad input has one point moved, which must fail
.PHONY: feeds-check feeds-check-bad
feeds-check:
	python3 $(PROJECT_DIR)/scripts/lane_feeds.py --check $(PROJECT_DIR)/signoff/settings/crs_lane.toml

feeds-check-bad:
	mkdir -p $(WORK)
	! python3 $(PROJECT_DIR)/scripts/lane_feeds.py --check $(PROJECT_DIR)/tests/cases/crs_lane_moved_feed.toml \
	2>&1 | tee $(WORK)/feeds_bad.log
	grep -q "differ from those of the flow" $(WORK)/feeds_bad.log

# the M4 that the lane draws over its memories, against the memories' pins
# the strip's drc reads the lane's GDS without the memories' pins, which the lane's own drc draws,
# so the pads there must be legal on their own (flow/scripts/pdn_post.tcl) and lie on a pin
MEMORY_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
MEMORY_PADS = python3 $(PROJECT_DIR)/scripts/memory_pads.py --gds $(LANE_RESULTS)/6_final.gds --lef-dir $(MEMORY_LEF_DIR)

.PHONY: memory-pads-check memory-pads-check-bad
memory-pads-check:
	$(MEMORY_PADS) --def $(LANE_RESULTS)/6_final.def

memory-pads-check-bad:
	mkdir -p $(BUILD)/crs_lane
	! $(MEMORY_PADS) --def $(PROJECT_DIR)/tests/cases/crs_lane_moved_memory.def 2>&1 | tee $(BUILD)/crs_lane/memory_pads_bad.log
	grep -q "lie off the memories' pins" $(BUILD)/crs_lane/memory_pads_bad.log

# scan shift through every chain of a level's final netlist, and the four-state run after reset
FINAL_NETLISTS_crs_lane = --netlist $(RESULTS)/6_final.v
FINAL_NETLISTS_crs_top = --netlist $(RESULTS)/6_final.v --lane-netlist $(LANE_RESULTS)/6_final.v
# the ECO keeps the lane's chains, so the chain file and stitch log are the lane's own flow's
LANE_STITCH_LOG_crs_top = --lane-stitch-log $(subst /results/,/logs/,$(LANE_FLOW_RESULTS))/3_3_place_gp.log \
	--lane-chains $(subst /results/,/reports/,$(LANE_FLOW_RESULTS))/scan_chains.txt
SCAN_SHIFT_DIR = $(WORK)/scan_shift
FOUR_STATE_DIR = $(BUILD)/four_state
.PHONY: scan-shift scan-shift-selftest four-state four-state-final four-state-selftest
scan-shift:
	python3 scripts/scan_shift.py --level $(LEVEL) $(FINAL_NETLISTS_$(LEVEL)) $(LANE_STITCH_LOG_$(LEVEL)) \
	--stitch-log $(WORK)/logs/asap7/$(LEVEL)/flow/3_3_place_gp.log --chains $(WORK)/reports/asap7/$(LEVEL)/flow/scan_chains.txt \
	--build $(SCAN_SHIFT_DIR)

scan-shift-selftest:
	python3 scripts/scan_shift.py --self-test --build $(BUILD)/scan_shift_selftest

# the RTL of both levels
four-state:
	python3 scripts/four_state.py --level all --build $(FOUR_STATE_DIR)

four-state-final:
	python3 scripts/four_state.py --level $(LEVEL) $(FINAL_NETLISTS_$(LEVEL)) --build $(FOUR_STATE_DIR)

four-state-selftest:
	python3 scripts/four_state.py --self-test --build $(BUILD)/four_state_selftest

# checks of every landing
.PHONY: ci bench unit-benches rates signoff
ci:
	scripts/ci.sh

# every level from its sources to GDS, then the sign-off command and the project's own scripts
signoff:
	scripts/signoff.sh

bench:
	scripts/run_bench.sh

unit-benches:
	scripts/unit_benches.sh

rates:
	scripts/rates.sh

# the ECO of the lane
include $(PROJECT_DIR)/eco/ubin_overflow/layout.mk
include $(PROJECT_DIR)/eco/ubin_overflow/source.mk
