# Zvolen-ASP build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is set here on make's command line.
# DFFHQx4 has no scan twin, and the scan swap only knows DFFHQN. Synthesis maps to LVT and
# RVT alone, so that SLVT cells come only from timing repair and stay under 28%.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

# ORFS decides by file dates, and a fresh checkout dates every file anew, so each call first
# gives every input whose content is unchanged its recorded date back (build/input_dates.json).
# ORFS always runs serially, since its rules are not safe in parallel (under make -j the
# floorplan found no rule for 2_1_floorplan.sdc, which only the floorplan step writes).
INPUT_DATES = python3 $(ROOT)/scripts/input_dates.py
ORFS = $(INPUT_DATES) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
# The top reads the lane's views from its placed database, from its routed one in sign-off,
# and from its global placement in CI.
VIEW_SOURCE ?= 3_place
VIEW_STAGE = $(or $(VIEW_STAGE_$(VIEW_SOURCE)),lane-place)
VIEW_STAGE_3_3_place_gp = lane-global-place
VIEW_STAGE_6_final = lane-final

LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_lane/config.mk WORK_HOME=$(ROOT)/build/asp_lane VIEW_SOURCE=$(VIEW_SOURCE)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_top/config.mk WORK_HOME=$(ROOT)/build/asp_top
LANE_RESULTS = $(ROOT)/build/asp_lane/results/asap7/asp_lane/base
TOP_RESULTS = $(ROOT)/build/asp_top/results/asap7/asp_top/base

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-cts lane-grt lane-route lane-final lane-views lane-check lane-report
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-views top-check top-report

# Lane partition
lane-synth:
	$(LANE_FLOW) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

lane-floorplan: lane-synth
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' floorplan

# Global placement alone, where CI stops
lane-global-place: lane-floorplan
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' 3_3_place_gp

lane-place: lane-floorplan
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' place

# Write the lane's abstract and timing views, one session a corner
lane-views: $(VIEW_STAGE) $(LANE_RESULTS)/asp_lane_fast.lib

$(LANE_RESULTS)/asp_lane_fast.lib: $(LANE_RESULTS)/$(VIEW_SOURCE).odb $(ROOT)/flow/scripts/level_views.tcl $(ROOT)/constraints/asp_lane.sdc
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-views

lane-cts: lane-place
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' cts

lane-grt: lane-cts
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' grt

lane-route: lane-grt
	$(LANE_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' route

# ORFS merges the GDS again on every call of its finish (its rule depends on the phony
# check-klayout), so a later call would leave sign-off's report on an older file of the same
# layout. The finish therefore runs only when the route or the final report's hook is newer.
lane-final: lane-route
	$(MAKE) --no-print-directory $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb $(ROOT)/flow/scripts/pre_final_report.tcl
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

top-cts: top-place
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' cts

top-grt: top-cts
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' grt

top-route: top-grt
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' route

# Repair the routed top before its finish
# The first round of repair adds and resizes cells and routes every net again. The misses
# that it leaves are mended by threshold-voltage swaps alone, on its extracted route, so that
# no wire moves. The result stands in for 5_route.odb. The flow's second round (eco2), which
# adds cells again, is left out: on r33 its route of the changed nets stopped on a pin
# without access point, and its route of every net stalled at 1,418 violations.
TOP_SWAP = $(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_INPUT=5_4_eco.odb ECO_SPEF=5_6_swap_routed.spef ECO_NAME=5_6_swap
top-eco: top-route
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' eco
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_6_swap.odb

$(TOP_RESULTS)/5_6_swap.odb: $(TOP_RESULTS)/5_4_eco.odb $(ROOT)/flow/scripts/post_route_swap.tcl
	$(TOP_SWAP) RUN_SCRIPT=$(ROOT)/flow/scripts/post_route_extract.tcl RUN_LOG_NAME_STEM=5_6_swap_extract run
	$(TOP_SWAP) RUN_SCRIPT=$(ROOT)/flow/scripts/post_route_swap.tcl RUN_LOG_NAME_STEM=5_6_swap run
	cp $(TOP_RESULTS)/5_6_swap.odb $(TOP_RESULTS)/5_route.odb

top-final: top-eco
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(LANE_RESULTS)/6_final.gds $(ROOT)/flow/scripts/pre_final_report.tcl
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' finish

# Write the top's abstract and timing views for chip integration
top-views: top-final
	$(TOP_FLOW) DONT_USE_CELLS='$(DONT_USE_CELLS)' VIEW_SOURCE=6_final do-views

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
	signoff run signoff/asp_lane.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/asp_lane

bench-top: vectors
	signoff run signoff/asp_top.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/asp_top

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
	! python3 scripts/scan_flush.py --level scan_break --netlist tests/cases/scripts/scan_break.v --scratch build/script-faults/scan_flush --threads $(NUM_CORES)
	! python3 scripts/flat_timing.py --top-netlist tests/cases/scripts/flat_skew/asp_top.v --lane-netlist tests/cases/scripts/flat_skew/asp_lane.v --sdc tests/cases/scripts/flat_skew/asp_top.sdc --no-spef --corner slow --mode func --scratch build/script-faults/flat_timing --threads $(NUM_CORES)
	! python3 scripts/flat_timing.py --top-netlist tests/cases/scripts/flat_tied/asp_top.v --lane-netlist tests/cases/scripts/flat_tied/asp_lane.v --sdc tests/cases/scripts/flat_tied/asp_top.sdc --no-spef --corner slow --mode func --scratch build/script-faults/flat_tied --threads $(NUM_CORES)
	python3 tests/cases/scripts/gds_moved.py --out build/script-faults/gds_xor
	python3 scripts/gds_xor.py build/script-faults/gds_xor/base.gds build/script-faults/gds_xor/moved.gds --report build/script-faults/gds_xor/xor.rpt; test $$? -eq 1
	! python3 scripts/spare_map.py --level asp_lane --odb build/script-faults/absent.odb --out build/script-faults/spare_map.csv
	python3 tests/cases/scripts/drc_markers_case.py --out build/script-faults/drc_markers
	python3 scripts/drc_markers_on_cell.py --gds build/script-faults/drc_markers/case.gds --violations build/script-faults/drc_markers/good.txt --rule M4.W.3 --cell VIA_case --layer 40/0
	! python3 scripts/drc_markers_on_cell.py --gds build/script-faults/drc_markers/case.gds --violations build/script-faults/drc_markers/bad.txt --rule M4.W.3 --cell VIA_case --layer 40/0

# Restore the inputs' dates alone, for a rule whose prerequisites are read before any ORFS call
.PHONY: input-dates
input-dates:
	$(INPUT_DATES)

# Constraints and taps of each level before routing
# The lane is judged on its global placement, the top on its synthesized netlist.
.PHONY: early-lane early-top lane-check-global-place lane-check-faults
early: early-lane early-top

early-lane: lane-global-place
	signoff run signoff/asp_lane.toml -j $(NUM_CORES) --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/asp_lane.early

early-top: top-synth
	signoff run signoff/asp_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/asp_top.early

# Floorplan and scan check of the lane's global placement
# The spare cells and the scan chains are added at the end of global placement, so its
# database holds all that the check reads. Its cells are not legalized yet, so the rows
# stand for them at the keep-outs.
lane-check-global-place: lane-global-place
	python3 scripts/check_floorplan.py --level asp_lane --global-place --odb $(LANE_RESULTS)/3_3_place_gp.odb

# Show that the check fails on a row in an SRAM's halo, an SRAM off the grid and an open VDD pin
# The last two must fail on their own line and on no other.
CHECK_FAULTS = $(ROOT)/build/script-faults/check_floorplan
lane-check-faults: lane-global-place
	mkdir -p $(CHECK_FAULTS)
	ln -sf $(LANE_RESULTS)/1_synth.odb $(CHECK_FAULTS)/1_synth.odb
	GOOD_ODB=$(LANE_RESULTS)/3_3_place_gp.odb BAD_ODB=$(CHECK_FAULTS)/row_in_halo.odb openroad -no_init -no_splash -exit tests/cases/scripts/row_in_halo.tcl
	! python3 scripts/check_floorplan.py --level asp_lane --global-place --odb $(CHECK_FAULTS)/row_in_halo.odb
	GOOD_ODB=$(LANE_RESULTS)/3_3_place_gp.odb BAD_ODB=$(CHECK_FAULTS)/macro_off_grid.odb openroad -no_init -no_splash -exit tests/cases/scripts/macro_off_grid.tcl
	! python3 scripts/check_floorplan.py --level asp_lane --global-place --odb $(CHECK_FAULTS)/macro_off_grid.odb > $(CHECK_FAULTS)/macro_off_grid.txt || (cat $(CHECK_FAULTS)/macro_off_grid.txt; false)
	grep -x "  FAIL .* stands on the placement grid .*" $(CHECK_FAULTS)/macro_off_grid.txt
	grep -x "FAIL 1 of the checks above" $(CHECK_FAULTS)/macro_off_grid.txt
	GOOD_ODB=$(LANE_RESULTS)/3_3_place_gp.odb BAD_ODB=$(CHECK_FAULTS)/supply_open.odb openroad -no_init -no_splash -exit tests/cases/scripts/supply_open.tcl
	! python3 scripts/check_floorplan.py --level asp_lane --global-place --odb $(CHECK_FAULTS)/supply_open.odb > $(CHECK_FAULTS)/supply_open.txt || (cat $(CHECK_FAULTS)/supply_open.txt; false)
	grep -x "  FAIL every power and ground pin is on VDD or VSS .*" $(CHECK_FAULTS)/supply_open.txt
	grep -x "FAIL 1 of the checks above" $(CHECK_FAULTS)/supply_open.txt

# The test command
# The lane's flow, the top's early check and the benches run side by side, each on its own
# share of NUM_CORES: the lane's global placement gains little from more threads, and the
# top's views, synthesis and early check run on one. The top is synthesized against views of
# the lane's global placement, where the scan chains are stitched. Every part runs even when
# another fails, and each part's output is printed whole, with its time, when it ends.
CI_LANE_CORES = $(shell echo $$(( $(NUM_CORES) > 7 ? $(NUM_CORES) / 4 : 1 )))
CI_BENCH_CORES = $(shell echo $$(( $(NUM_CORES) > 3 ? $(NUM_CORES) - $(CI_LANE_CORES) - 1 : 1 )))
CI_LANE_CHECKS = lane-check-global-place lane-check-faults early-lane
CI_BENCHES = model-check four-state script-faults bench-lane bench-top
.PHONY: ci-global-place ci-lane ci-top ci-benches

ci:
	$(MAKE) -k -j3 --output-sync=recurse ci-lane ci-top ci-benches

ci-global-place ci-lane ci-top ci-benches: SHELL = /bin/bash

ci-global-place:
	TIMEFORMAT='lane-floorplan: %0R s'; time $(MAKE) NUM_CORES=$$(( $(CI_LANE_CORES) + 1 )) lane-floorplan
	TIMEFORMAT='lane-global-place: %0R s'; time $(MAKE) NUM_CORES=$$(( $(CI_LANE_CORES) + 1 )) lane-global-place

ci-lane: ci-global-place
	status=0; \
	for part in $(CI_LANE_CHECKS); do \
	  TIMEFORMAT="$$part: %0R s"; time $(MAKE) NUM_CORES=$(CI_LANE_CORES) $$part || status=1; \
	done; \
	exit $$status

ci-top: ci-global-place
	TIMEFORMAT='early-top: %0R s'; time $(MAKE) NUM_CORES=1 VIEW_SOURCE=3_3_place_gp early-top

ci-benches:
	status=0; \
	for part in $(CI_BENCHES); do \
	  TIMEFORMAT="$$part: %0R s"; time $(MAKE) NUM_CORES=$(CI_BENCH_CORES) $$part || status=1; \
	done; \
	exit $$status

# Sign-off of every level, from the lane's routed views up, then of the respin
# Each check runs even when an earlier one fails, and the target fails if any did. The
# respin is built from the base's routed databases and compared with them by XOR.
.PHONY: signoff handoff power-sources
SIGNOFF_FULL = $(ROOT)/build/signoff-full
LANE_FINAL = $(LANE_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final

# At the top, sign-off's drc does not take the SRAMs inside the lane's GDS as their LEF pins,
# so the lane's via4_5 enclosures on their M4 pins break M4.W.3 there (signoff/pending). The
# markers of that rule must all lie on that via cell.
lane_via_markers = python3 scripts/drc_markers_on_cell.py --gds $(1) --violations $(2)/drc/violations.txt --rule M4.W.3 --cell VIA_via4_5_216_96_2_1_250_58 --layer 40/0

signoff:
	$(MAKE) VIEW_SOURCE=6_final lane-final lane-views top-final
	status=0; \
	signoff run signoff/asp_lane.toml --record --out $(SIGNOFF_FULL)/asp_lane || status=1; \
	signoff run signoff/asp_top.toml --record --out $(SIGNOFF_FULL)/asp_top || status=1; \
	$(call lane_via_markers,$(TOP_FINAL).gds,$(SIGNOFF_FULL)/asp_top) || status=1; \
	python3 scripts/scan_flush.py --level asp_lane --odb $(LANE_FINAL).odb --scratch $(SIGNOFF_FULL)/scan_lane || status=1; \
	python3 scripts/scan_flush.py --level asp_top --odb $(TOP_FINAL).odb --lane-odb $(LANE_FINAL).odb --scratch $(SIGNOFF_FULL)/scan_top || status=1; \
	for corner in slow fast; do for mode in func shift; do \
	  python3 scripts/flat_timing.py --top-odb $(TOP_FINAL).odb --lane-odb $(LANE_FINAL).odb --corner $$corner --mode $$mode --scratch $(SIGNOFF_FULL)/flat || status=1; \
	done; done; \
	python3 scripts/four_state.py --level asp_lane || status=1; \
	python3 scripts/four_state.py --level asp_top || status=1; \
	for level in asp_lane asp_top; do \
	  python3 scripts/check_floorplan.py --level $$level --odb $(ROOT)/build/$$level/results/asap7/$$level/base/6_final.odb || status=1; \
	  python3 scripts/slvt_share.py --odb $(ROOT)/build/$$level/results/asap7/$$level/base/6_final.odb || status=1; \
	  python3 scripts/spare_coverage.py --odb $(ROOT)/build/$$level/results/asap7/$$level/base/6_final.odb --level $$level || status=1; \
	done; \
	$(MAKE) respin-bench respin-synth lane-respin lane-respin-views top-respin top-respin-views || status=1; \
	signoff run signoff/asp_lane_respin.toml --record --out $(SIGNOFF_FULL)/asp_lane_respin || status=1; \
	signoff run signoff/asp_top_respin.toml --record --out $(SIGNOFF_FULL)/asp_top_respin || status=1; \
	$(call lane_via_markers,$(TOP_RESPIN_RESULTS)/6_final.gds,$(SIGNOFF_FULL)/asp_top_respin) || status=1; \
	python3 scripts/gds_xor.py $(LANE_FINAL).gds $(LANE_RESPIN_RESULTS)/6_final.gds --report $(SIGNOFF_FULL)/asp_lane_xor.rpt || status=1; \
	python3 scripts/gds_xor.py $(TOP_FINAL).gds $(TOP_RESPIN_RESULTS)/6_final.gds --report $(SIGNOFF_FULL)/asp_top_xor.rpt || status=1; \
	exit $$status

# Feed points of the top's grid for sign-off's IR check, from its placed database
power-sources: top-place
	python3 scripts/power_sources.py --odb $(TOP_RESULTS)/3_place.odb --out signoff/asp_top.sources.toml

# Views for chip integration, both revisions
# The kit's extraction rules hold one RC corner, so each level has one SPEF for every timing
# corner. The respin must be built first, and a respin file that is missing or older than
# its base stops the target.
HANDOFF = $(ROOT)/build/handoff
LANE_RESPIN_RESULTS ?= $(ROOT)/build/asp_lane_respin/results/asap7/asp_lane/base
TOP_RESPIN_RESULTS ?= $(ROOT)/build/asp_top_respin/results/asap7/asp_top/base
LANE_RESPIN_VIEWS = $(addprefix $(LANE_RESPIN_RESULTS)/,6_final.gds 6_final.v 6_final.spef asp_lane.lef asp_lane_slow.lib asp_lane_typical.lib asp_lane_fast.lib)
TOP_RESPIN_VIEWS = $(addprefix $(TOP_RESPIN_RESULTS)/,6_final.gds 6_final.v 6_final.spef asp_top.lef asp_top_slow.lib asp_top_typical.lib asp_top_fast.lib)
handoff:
	$(MAKE) VIEW_SOURCE=6_final lane-final lane-views top-final top-views
	mkdir -p $(HANDOFF)/asp_lane $(HANDOFF)/asp_top
	cp $(LANE_FINAL).gds $(LANE_FINAL).v $(LANE_FINAL).spef $(LANE_FINAL).sdc $(LANE_RESULTS)/asp_lane.lef $(LANE_RESULTS)/asp_lane_*.lib $(HANDOFF)/asp_lane/
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_FINAL).sdc $(TOP_RESULTS)/asp_top.lef $(TOP_RESULTS)/asp_top_*.lib $(HANDOFF)/asp_top/
	cp constraints/asp_lane.sdc constraints/asp_lane_shift.sdc $(HANDOFF)/asp_lane/
	cp constraints/asp_top.sdc constraints/asp_top_shift.sdc $(HANDOFF)/asp_top/
	status=0; \
	for pair in $(foreach file,$(LANE_RESPIN_RESULTS)/6_final.odb $(LANE_RESPIN_VIEWS),$(file):$(LANE_FINAL).odb) \
	  $(foreach file,$(TOP_RESPIN_RESULTS)/6_final.odb $(TOP_RESPIN_VIEWS),$(file):$(TOP_FINAL).odb); do \
	  file=$${pair%%:*}; base=$${pair#*:}; \
	  if [ ! -f $$file ]; then echo "missing respin output $$file"; status=1; \
	  elif [ ! $$file -nt $$base ]; then echo "respin output $$file is older than $$base"; status=1; fi; \
	done; \
	exit $$status
	mkdir -p $(HANDOFF)/asp_lane_respin $(HANDOFF)/asp_top_respin
	cp $(LANE_RESPIN_VIEWS) constraints/asp_lane.sdc constraints/asp_lane_shift.sdc $(HANDOFF)/asp_lane_respin/
	cp $(TOP_RESPIN_VIEWS) constraints/asp_top.sdc constraints/asp_top_shift.sdc $(HANDOFF)/asp_top_respin/
	python3 scripts/spare_map.py --level asp_lane --odb $(LANE_FINAL).odb --respin-odb $(LANE_RESPIN_RESULTS)/6_final.odb --out $(HANDOFF)/asp_lane_spares.csv
	python3 scripts/spare_map.py --level asp_top --odb $(TOP_FINAL).odb --respin-odb $(TOP_RESPIN_RESULTS)/6_final.odb --out $(HANDOFF)/asp_top_spares.csv
	python3 scripts/gds_xor.py $(LANE_FINAL).gds $(LANE_RESPIN_RESULTS)/6_final.gds --report $(HANDOFF)/asp_lane_xor.rpt
	python3 scripts/gds_xor.py $(TOP_FINAL).gds $(TOP_RESPIN_RESULTS)/6_final.gds --report $(HANDOFF)/asp_top_xor.rpt

# Respin RTL, patched from the frozen RTL
include $(ROOT)/eco/respin.mk
