# Top level flow settings

export DESIGN_NAME = asp_top
export DESIGN_NICKNAME = asp_top
include $(dir $(DESIGN_CONFIG))../common.mk

# Sources
# The lanes are hardened, so synthesis takes them as black boxes from their Liberty.
export VERILOG_FILES = $(sort $(wildcard $(ASP_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ASP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(ASP_ROOT)/constraints/asp_top.sdc

# Lanes and SRAMs
# The lane views come from the lane's placed database until it is routed. Another lane
# build can stand in by LANE_VIEWS on make's command line.
LANE_VIEWS ?= $(ASP_ROOT)/build/asp_lane/results/asap7/asp_lane/base
TOP_SRAMS = fakeram7_256x32 fakeram7_64x256
SRAM_LIBS = $(foreach name,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_LEFS = $(foreach name,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(name).lef) $(LANE_VIEWS)/asp_lane.lef
MACRO_SLOW_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/asp_lane_slow.lib
MACRO_FAST_LIBS = $(SRAM_LIBS) $(LANE_VIEWS)/asp_lane_fast.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds

# Outline
# Four lanes of 120.96 x 244.62 um stand in a core 9,621 sites wide, which leaves channels of
# 11.856 um. Below them a band of 125.82 um holds the SRAM row between a 36 um strip of cells
# along the pins and 43 um of rows under the lanes. r13's band of 67 um had about 2,000
# tracks along it for 1,000 to 1,900 nets across each cut and overflowed, so the band's
# height is set by its routes, not by its cells. The core is 519.534 x 370.44 um and the
# die, with a 1.08 um margin, 521.694 x 372.6 um (1.4001:1).
export DIE_AREA = 0 0 521.694 372.6
export CORE_AREA = 1.08 1.08 520.614 371.52

# Routing
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Spare cells
# The tree's hold buffers add about a quarter to the top's cell area after the spares are
# placed (1.99% of the routed cells in r15 from 2.42% at placement), so the spares take 2.8%
# of the placed area. One set a cluster is too little and two too much, so clusters may
# differ by one set.
export SPARE_AREA_PCT = 2.8
export SPARE_UNEVEN_SETS = 1

# Repair
# The worst setup slack fell by 35 ps from global route to the extracted routing (r15), on
# the long nets from the sequencer to the lanes' staging, so the top repairs with a margin.
export SETUP_SLACK_MARGIN = 30

# Clock tree
# The tree builder leaves the means of the top's 21 clock gates' branches up to 60 ps
# apart, so the hook balances them.
export ASP_CLOCK_BALANCE = 1
# Sign-off of r16 (run r17) found 42 of the 692 port registers of clk more than 50 ps
# from the clock's mean arrival, so the hook lines them up.
export ASP_PORT_CLOCK = 1
# Register clock pins over this slew at SS in the placement estimate get repeaters (ps).
export ASP_CLOCK_PIN_SLEW = 50
$(STAGE_RESULTS)/4_1_cts.odb: $(FLOW_SCRIPTS)/port_clock.tcl $(FLOW_SCRIPTS)/clock_repeaters.tcl

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# Leave the stage's repair to the hook
# The flow's own repair spent 57 of the stage's 87 minutes on one scan input (r27) and left
# setup at -94.9 ps, and the hook repairs slew and setup and mends hold on the same estimate
# in any case.
export SKIP_INCREMENTAL_REPAIR = 1
# The SRAM inputs lost about 26 ps of hold from the post-route repair's estimate to the
# extracted route (r23), so they are repaired to 35 ps here, where cells can still move.
export ASP_MACRO_HOLD_MARGIN = 35
$(STAGE_RESULTS)/5_1_grt.odb: $(FLOW_SCRIPTS)/post_global_route.tcl $(FLOW_SCRIPTS)/hold_mend.tcl

# Post-route repair
# The first round repairs on the flow's extracted route and routes every net again. Its
# changed nets had only estimates, and r23 kept 19 slew misses and 9 hold misses at FF, so
# a second round extracts that route, repairs what is left and routes only the changed
# nets. The second round's result stands in for 5_route.odb.
export ECO_INPUT ?= 5_2_route.odb
export ECO_SPEF ?= 5_4_eco_routed.spef
export ECO_NAME ?= 5_4_eco
export ECO_ROUTE ?= full
export ECO_PREFIX ?= eco
ECO_ROUND2 = ECO_INPUT=5_4_eco.odb ECO_SPEF=5_5_eco_routed.spef ECO_NAME=5_5_eco ECO_ROUTE=changed ECO_PREFIX=eco2
$(STAGE_RESULTS)/5_5_eco.odb: $(STAGE_RESULTS)/5_4_eco.odb
	$(UNSET_AND_MAKE) do-eco2

.PHONY: do-eco2 eco2
do-eco2:
	set -o pipefail; \
	$(ECO_ROUND2) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/post_route_extract.tcl 2>&1 | tee $(LOG_DIR)/5_5_eco_extract.log && \
	$(ECO_ROUND2) $(OPENROAD_CMD) -no_splash $(FLOW_SCRIPTS)/post_route_eco.tcl 2>&1 | tee $(LOG_DIR)/5_5_eco.log
	cp $(STAGE_RESULTS)/5_5_eco.odb $(STAGE_RESULTS)/5_route.odb

eco2: $(STAGE_RESULTS)/5_5_eco.odb

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl

# Scan chains, each a scan_in bit and its clock
# Bits 0 to 15 pass through the lanes, four a lane.
export SCAN_CHAINS = 16 clk 17 clk 18 clk 19 hclk
