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
# Four lanes of 109.404 x 270.81 um stand in a core 8,770 sites wide, which leaves channels of
# 11.988 um. Below them a band of 66.96 um holds the SRAM row over a 15 um strip of cells.
# The core is 473.58 x 337.77 um and the die, with a 1.08 um margin, 475.74 x 339.93 um (1.3995:1).
export DIE_AREA = 0 0 475.74 339.93
export CORE_AREA = 1.08 1.08 474.66 338.85

# Routing
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Clock tree
# The tree builder leaves the means of the top's 21 clock gates' branches up to 60 ps
# apart, so the hook balances them.
export ASP_CLOCK_BALANCE = 1

# Scan chains, each a scan_in bit and its clock
# Bits 0 to 15 pass through the lanes, four a lane.
export SCAN_CHAINS = 16 clk 17 clk 18 clk 19 hclk
