# Respin RTL and its synthesis

# The frozen rtl/ stays as it is. Its copy under build/respin/rtl takes the patches, and each
# level of the copy is synthesized with the base flow's settings, so that sign-off's equiv
# check can compare the respun netlists with these.
RESPIN = $(ROOT)/build/respin
RESPIN_SOURCE ?= $(ROOT)/rtl
RESPIN_RTL = $(RESPIN)/rtl
RESPIN_PATCHES = $(ROOT)/eco/respin_credits.patch $(ROOT)/eco/respin_saturation.patch

# The patches add no file, so each level reads the same files as in the base.
respin_files = $(patsubst $(ROOT)/rtl/%,$(RESPIN_RTL)/%,$(sort $(wildcard $(ROOT)/rtl/$(1)/*.sv)))
RESPIN_LANE_FILES = $(call respin_files,lib) $(call respin_files,lane)
RESPIN_TOP_FILES = $(call respin_files,lib) $(call respin_files,top)

# The lane's ports are the same in both revisions, so the top takes the base lane's views.
RESPIN_LANE_VIEWS ?= $(LANE_RESULTS)

.PHONY: respin-rtl respin-lint respin-synth respin-lane-synth respin-top-synth respin-faults

# Copy the frozen RTL and apply the patches
# A hunk must apply exactly, without fuzz, so a patch that no longer fits its base stops here.
$(RESPIN_RTL)/patched.stamp: $(RESPIN_PATCHES) $(wildcard $(RESPIN_SOURCE)/*/*.sv)
	rm -rf $(RESPIN_RTL)
	mkdir -p $(RESPIN)
	cp -r $(RESPIN_SOURCE) $(RESPIN_RTL)
	for patch_file in $(RESPIN_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(RESPIN) -i $$patch_file || exit 1; \
	done
	touch $@

respin-rtl: $(RESPIN_RTL)/patched.stamp

# Lint both levels of the patched RTL
respin-lint: respin-rtl
	verilator --lint-only -Wall --top-module asp_lane $(addprefix -v ,$(wildcard $(ROOT)/models/*.sv)) $(RESPIN_LANE_FILES)
	verilator --lint-only -Wall --top-module asp_top $(addprefix -v ,$(wildcard $(ROOT)/models/*.sv)) $(RESPIN_TOP_FILES) $(call respin_files,lane)

# Synthesize each level of the patched RTL
respin-synth: respin-lint respin-lane-synth respin-top-synth

respin-lane-synth: respin-rtl
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_lane/config.mk WORK_HOME=$(RESPIN)/asp_lane VERILOG_FILES='$(RESPIN_LANE_FILES)' DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

respin-top-synth: respin-rtl $(RESPIN_LANE_VIEWS)/asp_lane_slow.lib
	$(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_top/config.mk WORK_HOME=$(RESPIN)/asp_top LANE_VIEWS=$(RESPIN_LANE_VIEWS) VERILOG_FILES='$(RESPIN_TOP_FILES)' DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth

# Show that a patch which no longer fits its base stops the respin
script-faults: respin-faults

respin-faults:
	rm -rf $(ROOT)/build/script-faults/respin_source
	mkdir -p $(ROOT)/build/script-faults
	cp -r $(ROOT)/rtl $(ROOT)/build/script-faults/respin_source
	sed -i "s/5'd16/5'd20/" $(ROOT)/build/script-faults/respin_source/top/asp_credit_limit.sv
	! $(MAKE) --no-print-directory -C $(ROOT) respin-rtl RESPIN_SOURCE=$(ROOT)/build/script-faults/respin_source RESPIN=$(ROOT)/build/script-faults/respin

# Respin layouts
# Each level's respin is a script on its routed base database, which rewires spares and
# routes the changed nets again, written to a build folder of its own with the base flow's
# settings. Another base can stand in by LANE_RESPIN_BASE or TOP_RESPIN_BASE. The top
# takes the respin lane's views.
LANE_RESPIN_BASE ?= $(LANE_RESULTS)/6_final.odb
TOP_RESPIN_BASE ?= $(TOP_RESULTS)/6_final.odb
LANE_RESPIN_HOME ?= $(ROOT)/build/asp_lane_respin
TOP_RESPIN_HOME ?= $(ROOT)/build/asp_top_respin
LANE_RESPIN_RESULTS = $(LANE_RESPIN_HOME)/results/asap7/asp_lane/base
TOP_RESPIN_RESULTS = $(TOP_RESPIN_HOME)/results/asap7/asp_top/base

# A spare gate is x1, so a long wire gets a pair of spare inverters about every
# RESPIN_SEGMENT um. The detailed route sees the cells and wires within RESPIN_MARGIN um of
# the changed nets' guides.
RESPIN_SEGMENT ?= 60
RESPIN_MARGIN ?= 10
RESPIN_ROUTE_ITERATIONS ?= 5
# The top's changed nets run up to 260 um across the band, and its first pass left 843
# violations (the lane's 83), so its route gets more rounds.
TOP_RESPIN_ROUTE_ITERATIONS ?= 8

RESPIN_SETTINGS = RESPIN_SEGMENT=$(RESPIN_SEGMENT) RESPIN_MARGIN=$(RESPIN_MARGIN) RESPIN_ROUTE_ITERATIONS=$(RESPIN_ROUTE_ITERATIONS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
RESPIN_SCRIPTS = $(ROOT)/flow/scripts/respin_spares.tcl $(ROOT)/flow/scripts/respin_route.tcl $(ROOT)/flow/scripts/design_query.tcl
LANE_RESPIN_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_lane/config.mk WORK_HOME=$(LANE_RESPIN_HOME) $(RESPIN_SETTINGS)
TOP_RESPIN_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/asp_top/config.mk WORK_HOME=$(TOP_RESPIN_HOME) LANE_VIEWS=$(LANE_RESPIN_RESULTS) $(RESPIN_SETTINGS) RESPIN_ROUTE_ITERATIONS=$(TOP_RESPIN_ROUTE_ITERATIONS)

.PHONY: lane-respin lane-respin-views top-respin top-respin-views

lane-respin: $(LANE_RESPIN_RESULTS)/6_final.gds

$(LANE_RESPIN_RESULTS)/6_final.odb: $(LANE_RESPIN_BASE) $(ROOT)/flow/scripts/respin_lane.tcl $(RESPIN_SCRIPTS)
	$(LANE_RESPIN_FLOW) RESPIN_BASE=$(LANE_RESPIN_BASE) RUN_SCRIPT=$(ROOT)/flow/scripts/respin_lane.tcl RUN_LOG_NAME_STEM=6_respin run

$(LANE_RESPIN_RESULTS)/6_final.gds: $(LANE_RESPIN_RESULTS)/6_final.odb
	$(LANE_RESPIN_FLOW) do-gds

# Write the respin lane's abstract and timing views, one session a corner
lane-respin-views: $(LANE_RESPIN_RESULTS)/asp_lane_fast.lib

$(LANE_RESPIN_RESULTS)/asp_lane_fast.lib: $(LANE_RESPIN_RESULTS)/6_final.odb $(ROOT)/flow/scripts/level_views.tcl $(ROOT)/constraints/asp_lane.sdc
	$(LANE_RESPIN_FLOW) VIEW_SOURCE=6_final do-views

top-respin: $(TOP_RESPIN_RESULTS)/6_final.gds

$(TOP_RESPIN_RESULTS)/6_final.odb: $(TOP_RESPIN_BASE) $(LANE_RESPIN_RESULTS)/asp_lane_fast.lib $(ROOT)/flow/scripts/respin_top.tcl $(RESPIN_SCRIPTS)
	$(TOP_RESPIN_FLOW) RESPIN_BASE=$(TOP_RESPIN_BASE) RUN_SCRIPT=$(ROOT)/flow/scripts/respin_top.tcl RUN_LOG_NAME_STEM=6_respin run

$(TOP_RESPIN_RESULTS)/6_final.gds: $(TOP_RESPIN_RESULTS)/6_final.odb $(LANE_RESPIN_RESULTS)/6_final.gds
	$(TOP_RESPIN_FLOW) do-gds

# Write the respin top's abstract and timing views, one session a corner
top-respin-views: $(TOP_RESPIN_RESULTS)/asp_top_fast.lib

$(TOP_RESPIN_RESULTS)/asp_top_fast.lib: $(TOP_RESPIN_RESULTS)/6_final.odb $(ROOT)/flow/scripts/level_views.tcl $(ROOT)/constraints/asp_top.sdc
	$(TOP_RESPIN_FLOW) VIEW_SOURCE=6_final do-views

# Respin bench and its vectors
# The frozen tb/ stays as it is. Its copy under build/respin/tb takes the bench patch, which
# adds the flag and credit tests, and the model writes the vectors with the respin's flags.
RESPIN_TB = $(RESPIN)/tb
RESPIN_BENCH_SOURCE ?= $(ROOT)/tb
RESPIN_BENCH_PATCH = $(ROOT)/eco/respin_bench.patch
RESPIN_CASES = $(ROOT)/tests/cases/respin
RESPIN_BENCH_FAULT = $(ROOT)/build/script-faults/respin_bench

.PHONY: respin-bench respin-vectors respin-bench-faults

$(RESPIN_TB)/patched.stamp: $(RESPIN_BENCH_PATCH) $(wildcard $(RESPIN_BENCH_SOURCE)/*.sv)
	rm -rf $(RESPIN_TB)
	mkdir -p $(RESPIN)
	cp -r $(RESPIN_BENCH_SOURCE) $(RESPIN_TB)
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(RESPIN) -i $(RESPIN_BENCH_PATCH)
	touch $@

$(RESPIN_CASES)/README.txt: $(wildcard $(ROOT)/model/*.py)
	python3 $(ROOT)/model/gen_vectors.py --out $(RESPIN_CASES) --respin

respin-vectors: $(RESPIN_CASES)/README.txt

respin-bench: respin-rtl respin-vectors $(RESPIN_TB)/patched.stamp

# Show that the respin bench fails on the frozen lane, whose spare_out[0] never rises
script-faults: respin-bench-faults

respin-bench-faults: respin-bench
	rm -rf $(RESPIN_BENCH_FAULT)
	mkdir -p $(RESPIN_BENCH_FAULT)
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style --top-module asp_lane_tb --Mdir $(RESPIN_BENCH_FAULT)/obj -o bench \
	  $(wildcard $(ROOT)/rtl/lib/*.sv) $(wildcard $(ROOT)/rtl/lane/*.sv) $(wildcard $(ROOT)/models/*.sv) $(RESPIN_TB)/asp_lane_tb.sv > $(RESPIN_BENCH_FAULT)/build.log 2>&1
	cd $(ROOT) && $(RESPIN_BENCH_FAULT)/obj/bench +case=inv_saturate +gaps=1 +seed=9 +flag=collide +period_ns=1.0 > $(RESPIN_BENCH_FAULT)/run.log 2>&1 || true
	grep -q "^BENCH FAIL" $(RESPIN_BENCH_FAULT)/run.log
	grep -q "saturation events, the model's flag is 1" $(RESPIN_BENCH_FAULT)/run.log
