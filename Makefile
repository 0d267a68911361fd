# Zvolen-ASP build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is set here on make's command line.
# DFFHQx4 has no scan twin, and the scan swap only knows DFFHQN. Synthesis maps to LVT and
# RVT alone, so that SLVT cells come only from timing repair and stay under 28%.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_lane/config.mk WORK_HOME=$(ROOT)/build/asp_lane
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_top/config.mk WORK_HOME=$(ROOT)/build/asp_top
LANE_RESULTS = $(ROOT)/build/asp_lane/results/asap7/asp_lane/base
TOP_RESULTS = $(ROOT)/build/asp_top/results/asap7/asp_top/base

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views lane-check lane-report
.PHONY: top-synth top-floorplan top-place top-check top-report

# Lane partition
lane-synth:
	$(LANE_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

lane-floorplan: lane-synth
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' place

# Write the lane's abstract and timing views, one session a corner
lane-views: lane-place $(LANE_RESULTS)/asp_lane_fast.lib

$(LANE_RESULTS)/asp_lane_fast.lib: $(LANE_RESULTS)/3_place.odb $(ROOT)/flow/scripts/asp_lane_views.tcl $(ROOT)/constraints/asp_lane.sdc
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-lane-views

lane-cts: lane-place
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' cts

lane-grt: lane-cts
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' grt

lane-route: lane-grt
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' route

lane-final: lane-route
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' finish

lane-check: lane-place
	python3 $(ROOT)/scripts/check_floorplan.py --level asp_lane --odb $(LANE_RESULTS)/3_place.odb

# Report placement-stage timing and size
lane-report: lane-place
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-report-place

# Top level
top-synth: lane-views
	$(TOP_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

top-floorplan: top-synth
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' floorplan

top-place: top-floorplan
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' place

top-check: top-place
	python3 $(ROOT)/scripts/check_floorplan.py --level asp_top --odb $(TOP_RESULTS)/3_place.odb

top-report: top-place
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-report-place

# Reference model and bench vectors
.PHONY: vectors model-check bench bench-lane bench-top bench-long four-state script-faults early ci

vectors:
	python3 model/gen_vectors.py --out tests/cases

model-check:
	python3 model/check_model.py

# Benches, coverage and mutants at both levels
SIGNOFF_OUT = $(ROOT)/build/signoff-runs

bench: bench-lane bench-top

bench-lane: vectors
	signoff run signoff/asp_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/asp_lane

bench-top: vectors
	signoff run signoff/asp_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/asp_top

# Run the long top regression outside sign-off's bench
# Three colors (steps 3, 7 and 11) take about 3.8 million cycles, too long for the bench's budget.
bench-long: vectors
	python3 scripts/bench_long.py

# Four-state reset check on the RTL of both levels
four-state:
	python3 scripts/four_state.py --level asp_lane
	python3 scripts/four_state.py --level asp_top

# Show that each own check fails on a bad input
script-faults:
	mkdir -p build/script-faults
	sed "/^ *valid <= 1'b0;/d" rtl/lane/asp_lane_station.sv > build/script-faults/asp_lane_station.sv
	! python3 scripts/four_state.py --level asp_lane --scratch build/script-faults/four_state --replace rtl/lane/asp_lane_station.sv=build/script-faults/asp_lane_station.sv
	! python3 scripts/slvt_share.py --netlist tests/cases/scripts/slvt_over.v
	! python3 scripts/spare_coverage.py --odb tests/cases/scripts/spare_gap.def --level spare_gap

# Constraints and taps of each level before routing
early: lane-place top-synth
	signoff run signoff/asp_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/asp_lane.early
	signoff run signoff/asp_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/asp_top.early

# The test command
ci: model-check bench four-state script-faults lane-check early
