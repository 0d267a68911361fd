# Flow settings shared by both levels

ASP_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS = $(ASP_ROOT)/flow/scripts

export PLATFORM = asap7

# Tools
export OPENROAD_EXE ?= $(shell command -v openroad)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

# Libraries and corners
# LVT comes first, so flip-flops and clock buffers are LVT. RVT stays loaded for the
# SDC's driving cell and the wrappers' cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
# The typical corner serves only the views that sign-off's power analysis reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow arithmetic at 1 GHz. With generic adders,
# ABC's area script, which maps for delay, left the lane about 120 ps short before placement,
# and the speed script about 590 ps short, for 1.5 times the cells.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export CONSTRAINTS = $(SDC_FILE)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)_pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export SRAM_HALO = 2
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SPARE_PITCH = 35
export SPARE_EDGE_PITCH = 26
export SPARE_REACH = 25
export SPARE_AREA_PCT = 2.5

# Repair
# Sign-off's extracted slews ran up to 10% over the flow's estimates on long nets, so the
# flow repairs to 20% under Liberty's limit.
export SLEW_MARGIN = 20

# Clock tree
# Timing repair runs after the hook has read the constraints again with the tree built, so
# that the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ASP_FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# A trunk buffer drives at most 70 um of M5 (1.3 kohm), which keeps its edge near 40 ps.
export ASP_TRUNK_SEGMENT = 70
export ASP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export ASP_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export ASP_CLOCK_BALANCE ?= 0
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Rerun a stage when its hook changes
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(ASP_ROOT)/flow/common.mk $(FLOW_SCRIPTS)/pre_floorplan.tcl $(FLOW_SCRIPTS)/post_floorplan.tcl $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/design_query.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(FLOW_SCRIPTS)/post_global_place.tcl $(FLOW_SCRIPTS)/spare_cells.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/design_query.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/block_clock_trunk.tcl $(FLOW_SCRIPTS)/clock_balance.tcl

# Placement-stage figures
.PHONY: do-report-place
do-report-place:
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/report_place.tcl 2>&1 | tee $(REPORTS_DIR)/place_figures.txt

# Abstract and timing views of the level
# Each corner is written in a session of its own, since with both loaded the fast view
# takes the slow clock-to-output.
.PHONY: do-views
do-views:
	set -o pipefail; \
	for corner in slow fast typical; do \
	  CORNERS=$$corner $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/level_views.tcl 2>&1 | tee $(LOG_DIR)/views_$$corner.log || exit 1; \
	done

# Post-route repair
# Slew, setup and hold are repaired on the routed database with extracted parasitics, and
# only the changed nets are routed again. The result, filled, stands in for 5_route.odb.
export ECO_SETUP_MARGIN ?= 10
export ECO_HOLD_MARGIN ?= 10
$(STAGE_RESULTS)/5_4_eco.odb: $(STAGE_RESULTS)/5_2_route.odb $(FLOW_SCRIPTS)/post_route_extract.tcl $(FLOW_SCRIPTS)/post_route_eco.tcl $(FLOW_SCRIPTS)/hold_mend.tcl $(FLOW_SCRIPTS)/clock_repeaters.tcl
	$(UNSET_AND_MAKE) do-eco

.PHONY: do-eco eco
do-eco:
	set -o pipefail; \
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/post_route_extract.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco_extract.log && \
	$(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/post_route_eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log
	cp $(STAGE_RESULTS)/5_4_eco.odb $(STAGE_RESULTS)/5_route.odb

eco: $(STAGE_RESULTS)/5_4_eco.odb
