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
# 28,797 um2. The top's band needs about 126 um of height for the routes along it (the
# plan, "Floorplan"), and four lanes with 12 um channels over such a band make a 1.4:1 die
# when the core is 118.8 x 242.46 um (2,200 sites by 898 rows), with a 1.08 um margin all
# round.
export DIE_AREA = 0 0 120.96 244.62
export CORE_AREA = 1.08 1.08 119.88 243.54

# Routing
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70

# Repair
# Extracted hold slack in the lane ran 5 to 8 ps under the global-route estimate (r19), and
# flat timing reads a few ps less again, so the lane repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15

# Scan chains, each a scan_in bit and its clock
export SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk

# Views for the top
# These come from the placed database until the lane is routed.
export VIEW_SOURCE ?= 3_place
