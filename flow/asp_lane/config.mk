# Lane partition flow settings

export DESIGN_NAME = asp_lane
export DESIGN_NICKNAME = asp_lane
include $(dir $(DESIGN_CONFIG))../common.mk

# Sources
export VERILOG_FILES = $(sort $(wildcard $(ASP_ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ASP_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(ASP_ROOT)/constraints/asp_lane.sdc

# The phase and twiddle tables are ROMs of up to 7,936 bits, which synthesis maps to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Delay-line SRAMs
# Their views are typical only, so both corners read the same Liberty.
LANE_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46
MACRO_LEFS = $(foreach name,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_SLOW_LIBS = $(foreach name,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
MACRO_FAST_LIBS = $(MACRO_SLOW_LIBS)

# Outline
# Synthesis gives 15,551 um2 of cells and SRAMs, so 54% utilization needs a core of
# 28,797 um2. Four lanes with 12 um channels over a band of about 67 um (15 um strip,
# 46.8 um staging SRAM, 5 um of rows under the lanes) make a 1.4:1 die when the core is
# 107.244 x 268.65 um (1,986 sites by 995 rows), with a 1.08 um margin all round.
export DIE_AREA = 0 0 109.404 270.81
export CORE_AREA = 1.08 1.08 108.324 269.73

# Routing
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70

# Scan chains, each a scan_in bit and its clock
export SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk

# Views for the top
# These come from the placed database until the lane is routed.
export VIEW_SOURCE ?= 3_place
