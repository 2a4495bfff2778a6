SHELL := /bin/bash
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --record adds the figures to runs/signoff.csv; --release, in a run of its own after the
# record is committed, holds them to the release bars
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include flow/sgu_top/targets.mk
include murphi/model.mk
include tools/checks.mk
include flow/views.mk
include flow/activity.mk
include eco/eco.mk

LEVELS := sgu_partition sgu_top

# CONTINUOUS INTEGRATION
# Sources, bench, coverage and mutants at both levels, the counter saturation bench on the RTL,
# ECO 2's patched copy (sources, bench, coverage, mutants and its saturation bench with its
# faults), the partition through global placement, its equivalence with the RTL, the early
# constraint check of both levels and the floorplan and scan targets of the placed partition.
.PHONY: ci bench-check early-check floorplan-check
ci: bench-check saturation-rtl saturation-fault eco2-bench-check eco2-saturation-rtl eco2-saturation-faults \
    depth place-sgu_partition equivalence-sgu_partition early-check floorplan-check
	@echo "ci: all steps passed"

bench-check:
	$(SIGNOFF) run signoff/sgu_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-sgu_top
	$(SIGNOFF) run signoff/sgu_partition.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-sgu_partition

early-check: place-sgu_partition synth-sgu_top
	$(SIGNOFF) run signoff/sgu_partition.toml -j $(SIGNOFF_JOBS) --early build/sgu_partition/3_3_place_gp.def --out build/signoff/early-sgu_partition
	$(SIGNOFF) run signoff/sgu_top.toml -j $(SIGNOFF_JOBS) --early build/sgu_top/synth/sgu_top.v --out build/signoff/early-sgu_top

# Keep-outs are judged on the legalized placement, so this step also places in detail. The
# check must also fail once on a copy of the layout with one signal pin moved west.
floorplan-check: dplace-sgu_partition
	$(PYTHON) scripts/check_floorplan.py --level sgu_partition --def build/sgu_partition/3_5_place_dp.def \
	  --config flow/sgu_partition/config.mk
	mkdir -p build/floorplan-fault
	sed -E '0,/\+ FIXED \( [0-9]+ 150 \) N/s//+ FIXED ( 1000 150 ) N/' build/sgu_partition/3_5_place_dp.def \
	  > build/floorplan-fault/moved_pin.def
	if $(PYTHON) scripts/check_floorplan.py --level sgu_partition --def build/floorplan-fault/moved_pin.def \
	  --config flow/sgu_partition/config.mk > build/floorplan-fault/check.log; then \
	  echo "floorplan check passed a pin on the wrong half"; exit 1; fi
	grep "FAIL  pin side" build/floorplan-fault/check.log

# PROTOCOL MODELS AND DEPTH RUNS
# The throughput runs at the smallest and largest accepted bank queue depth, on a copy
# of the package in build/ (the bench cannot override parameters).
ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: depth
depth:
	mkdir -p build/depth
	$(PYTHON) -c 'import json; d = json.load(open("designs/sgu_top.json")); print("\n".join(d["files"] + ["rtl/macros/fakeram7_64x256.sv", "rtl/macros/fakeram7_256x32.sv"] + ["-v " + path for path in "$(ASAP7_CELL_MODELS)".split()] + d["bench"]["files"]))' > build/depth/files.txt
	SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/depth_runs.py --depths 4 12 --out build/depth --files build/depth/files.txt
	@echo "depth 2, below the credit loop, must fail:"
	if SIM_CMD="$(SIM_CMD)" $(PYTHON) scripts/depth_runs.py --depths 2 --out build/depth --files build/depth/files.txt; then \
	  echo "depth runs passed at depth 2"; exit 1; fi

# COUNTER SATURATION
# The saturation bench preloads each event counter near the top and checks that it holds at
# 0xFFFF_FFFF. It runs on the RTL and on the top's final netlist with the partition's, and must
# fail on a copy of the RTL whose counters wrap.
SATURATION_DIR = $(BUILD_ROOT)/checks/saturation
.PHONY: saturation saturation-rtl saturation-netlist saturation-fault
saturation: saturation-rtl saturation-netlist saturation-fault

saturation-rtl:
	SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) scripts/counter_saturation.py --rtl-dir $(PROJECT_ROOT) \
	  --out $(SATURATION_DIR)/rtl

saturation-netlist:
	SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) scripts/counter_saturation.py --rtl-dir $(PROJECT_ROOT) \
	  --netlist $(sgu_top_CHECK_RESULTS)/6_final.v $(sgu_partition_RESULTS)/6_final.v --out $(SATURATION_DIR)/netlist

saturation-fault:
	rm -rf $(SATURATION_DIR)/wrapping && mkdir -p $(SATURATION_DIR)/wrapping/sources
	cp -r rtl $(SATURATION_DIR)/wrapping/sources/
	ln -s $(PROJECT_ROOT)/tb $(SATURATION_DIR)/wrapping/sources/tb
	sed -i "s/count_q <= '1;/count_q <= count_sum[31:0];/" $(SATURATION_DIR)/wrapping/sources/rtl/sgu_csr.sv
	! cmp -s rtl/sgu_csr.sv $(SATURATION_DIR)/wrapping/sources/rtl/sgu_csr.sv
	if SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) scripts/counter_saturation.py \
	  --rtl-dir $(SATURATION_DIR)/wrapping/sources --out $(SATURATION_DIR)/wrapping/run \
	  > $(SATURATION_DIR)/wrapping/check.log 2>&1; then \
	  echo "saturation bench passed counters that wrap"; exit 1; fi
	grep -m 1 "BENCH FAIL" $(SATURATION_DIR)/wrapping/check.log

# SIGN-OFF
# Every level from the checkout to GDS, ECO 2 on the base top, the sign-off command at each
# level and for ECO 2, and the project's own checks. Every step runs even when an earlier one
# fails, and the summary lists the failures.
SIGNOFF_STEPS = \
  "partition layout|$(MAKE) finish-sgu_partition abstract-sgu_partition" \
  "partition sign-off|$(SIGNOFF) run signoff/sgu_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
  "top layout|$(MAKE) finish-sgu_top eco-sgu_top SGU_PARTITION_VIEWS=layout" \
  "top sign-off|$(SIGNOFF) run signoff/sgu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
  "IR hot spots|$(MAKE) ir-hot-spots SGU_PARTITION_VIEWS=layout" \
  "hand-off views|$(MAKE) views views-check-fault SGU_PARTITION_VIEWS=layout" \
  "scan shift|$(MAKE) scan-shift-sgu_partition scan-shift-sgu_top" \
  "four-state reset|$(MAKE) four-state-sgu_partition four-state-sgu_top" \
  "flat timing|$(MAKE) flat-timing-sgu_partition flat-timing" \
  "port-register skew|$(MAKE) port-skew-sgu_partition port-skew-sgu_top" \
  "own check faults|$(MAKE) check-faults" \
  "cells, macros and SLVT|$(PYTHON) scripts/hierarchy_totals.py --partition build/sgu_partition/6_final.def --top build/sgu_top/results/asap7/sgu_top/eco/6_final.def --report build/hierarchy_totals.txt" \
  "cells check on a bad input|! $(PYTHON) scripts/hierarchy_totals.py --partition build/sgu_partition/6_final.def --top build/sgu_partition/6_final.def --report build/hierarchy_totals_fault.txt" \
  "partition floorplan|$(PYTHON) scripts/check_floorplan.py --level sgu_partition --def build/sgu_partition/6_final.def --config flow/sgu_partition/config.mk" \
  "top floorplan|$(PYTHON) scripts/check_floorplan.py --level sgu_top --def build/sgu_top/results/asap7/sgu_top/eco/6_final.def --config flow/sgu_top/config.mk --lef build/sgu_partition/results/asap7/sgu_partition/base/sgu_partition.lef" \
  "depth runs|$(MAKE) depth" \
  "hold-fix cells|$(MAKE) hold-fix-count SGU_PARTITION_VIEWS=layout" \
  "global route of the final top|$(MAKE) global-route-check SGU_PARTITION_VIEWS=layout" \
  "counter saturation|$(MAKE) saturation SGU_PARTITION_VIEWS=layout" \
  "spare cells and revision ties|$(MAKE) spare-check spare-check-fault SGU_PARTITION_VIEWS=layout" \
  "ECO 2 layout|$(MAKE) eco2-sources eco2-sgu_top SGU_PARTITION_VIEWS=layout" \
  "ECO 2 sign-off|$(SIGNOFF) run signoff/sgu_top_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
  "ECO 2 checks|$(MAKE) eco2-checks eco2-saturation-rtl eco2-saturation-faults SGU_PARTITION_VIEWS=layout" \
  "ECO 2 hand-off views|$(MAKE) eco2-views SGU_PARTITION_VIEWS=layout"

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  name="$${step%%|*}"; command="$${step#*|}"; \
	  echo "== $$name: $$command"; \
	  if ! bash -c "$$command"; then failed="$$failed\n  $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo -e "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
