# ECO 2: OVERFLOW FLAG
# STATUS bit 1 becomes a sticky flag for a counter addition that passes 0xFFFF_FFFF, and the
# revision reads 0x02. The frozen design's sources stay as they are. The patches in
# eco/overflow_flag apply to a copy of the sources in build/eco2, which the ECO's benches read.
# Included after flow/flow.mk and tools/checks.mk.
ECO2_DIR = $(PROJECT_ROOT)/eco/overflow_flag
ECO2_WORK = $(BUILD_ROOT)/eco2
ECO2_PATCHES = $(ECO2_DIR)/sgu_csr.patch $(ECO2_DIR)/bench.patch
ECO2_SOURCES_STAMP := $(call stamp,eco2-sources,$(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/macros/*.sv \
  $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tests/*.sv $(PROJECT_ROOT)/tests/cases/* $(PROJECT_ROOT)/model/*.py) \
  $(PROJECT_ROOT)/designs/sgu_top.json $(PROJECT_ROOT)/eco/eco.mk $(ECO2_PATCHES))

# PATCHED SOURCES
# A patch must apply exactly, without fuzz. The copy's trace is written again by the copy's
# model, because the trace reads the ID register. The design description names the copy's
# files and its trace, so that sign-off reads the patched RTL, bench and trace.
$(ECO2_WORK)/designs/sgu_top.json: $(ECO2_SOURCES_STAMP)
	rm -rf $(ECO2_WORK)/rtl $(ECO2_WORK)/tb $(ECO2_WORK)/tests $(ECO2_WORK)/model $(ECO2_WORK)/designs
	mkdir -p $(ECO2_WORK)/designs
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/tests $(PROJECT_ROOT)/model $(ECO2_WORK)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --silent -d $(ECO2_WORK) < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO2_WORK)/model/sgu_model.py --generate
	$(PYTHON) -c 'import json, os; \
	  prefix = os.path.relpath("$(ECO2_WORK)", "$(PROJECT_ROOT)"); \
	  local = lambda path: prefix + "/" + path if path.split("/")[0] in ("rtl", "tb", "tests", "model") else path; \
	  design = json.load(open("$(PROJECT_ROOT)/designs/sgu_top.json")); \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [local(path) for path in design["bench"]["data"]]; \
	  design["model"] = local(design["model"]); \
	  trace = "+trace=" + local("tests/cases/sgu_trace.txt"); \
	  design["bench"]["plusargs"] = [args + " " + trace if args.startswith("+test=trace") else args \
	    for args in design["bench"]["plusargs"]]; \
	  json.dump(design, open("$@.new", "w"), indent=2)'
	mv $@.new $@

.PHONY: eco2-sources
eco2-sources: $(ECO2_WORK)/designs/sgu_top.json

# COUNTER SATURATION AND OVERFLOW FLAG
# The patched saturation bench on the patched RTL, and on the ECO's final netlist with the
# partition's.
ECO2_CHECKS_DIR = $(BUILD_ROOT)/checks-eco2
ECO2_SATURATION_DIR = $(ECO2_CHECKS_DIR)/saturation
ECO2_TOP_NETLIST ?= $(sgu_top_WORK)/results/asap7/sgu_top/eco2/6_final.v
ECO2_PARTITION_NETLIST ?= $(sgu_partition_RESULTS)/6_final.v

.PHONY: eco2-saturation-rtl eco2-saturation-netlist eco2-saturation-faults
eco2-saturation-rtl: $(ECO2_WORK)/designs/sgu_top.json
	SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) $(PROJECT_ROOT)/scripts/counter_saturation.py --rtl-dir $(ECO2_WORK) \
	  --out $(ECO2_SATURATION_DIR)/rtl

eco2-saturation-netlist: $(ECO2_WORK)/designs/sgu_top.json
	SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) $(PROJECT_ROOT)/scripts/counter_saturation.py --rtl-dir $(ECO2_WORK) \
	  --netlist $(ECO2_TOP_NETLIST) $(ECO2_PARTITION_NETLIST) --out $(ECO2_SATURATION_DIR)/netlist

# Faulty copies of the patched RTL, each of which the bench must fail with the error that
# names the fault. $(call eco2_fault,NAME,SED SCRIPT,FIRST ERROR)
define eco2_fault
.PHONY: eco2-saturation-fault-$(1)
eco2-saturation-faults: eco2-saturation-fault-$(1)

eco2-saturation-fault-$(1): $(ECO2_WORK)/designs/sgu_top.json
	rm -rf $(ECO2_SATURATION_DIR)/$(1) && mkdir -p $(ECO2_SATURATION_DIR)/$(1)/sources
	cp -r $(ECO2_WORK)/rtl $(ECO2_SATURATION_DIR)/$(1)/sources/
	ln -s $(ECO2_WORK)/tb $(ECO2_SATURATION_DIR)/$(1)/sources/tb
	sed -i "$(2)" $(ECO2_SATURATION_DIR)/$(1)/sources/rtl/sgu_csr.sv
	! cmp -s $(ECO2_WORK)/rtl/sgu_csr.sv $(ECO2_SATURATION_DIR)/$(1)/sources/rtl/sgu_csr.sv
	if SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) $(PROJECT_ROOT)/scripts/counter_saturation.py \
	  --rtl-dir $(ECO2_SATURATION_DIR)/$(1)/sources --out $(ECO2_SATURATION_DIR)/$(1)/run \
	  > $(ECO2_SATURATION_DIR)/$(1)/check.log 2>&1; then \
	  echo "saturation bench passed a copy with the fault $(1)"; exit 1; fi
	grep -m 1 "^ERROR" $(ECO2_SATURATION_DIR)/$(1)/check.log | grep "$(3)"
	grep -m 1 "BENCH FAIL" $(ECO2_SATURATION_DIR)/$(1)/check.log
endef

# The flag held at 0, the flag kept over a clear, the flag set by a carry with counting disabled,
# a set that wins over a clear at the same edge (both in the term that every group register
# reads), and the wrapped-lane counter's carry left out of its register
$(eval $(call eco2_fault,flag-low,s/overflow_flag <= rst_n .*;/overflow_flag <= 1'b0;/,expected overflow flag 1))
$(eval $(call eco2_fault,flag-kept,s/overflow_flag <= rst_n & !clear_counters & /overflow_flag <= rst_n \& /,STATUS after a clear: read 00000002))
$(eval $(call eco2_fault,carry-alone,s/overflow_enable = rst_n & !clear_counters & counter_enable;/overflow_enable = rst_n \& !clear_counters;/,with counting disabled: read 00000002))
$(eval $(call eco2_fault,set-over-clear,s/overflow_enable = rst_n & !clear_counters & /overflow_enable = rst_n \& /,after a clear against a stream))
$(eval $(call eco2_fault,wrapped-lost,s/overflow_enable & carry\[COUNT_WRAPPED\]/1'b0/,after 16 lanes from 0xFFFF_FFF8: read 00000000))

# SOURCES, BENCH, COVERAGE AND MUTANTS OF THE PATCHED COPY
.PHONY: eco2-bench-check
eco2-bench-check: $(ECO2_WORK)/designs/sgu_top.json
	$(SIGNOFF) run signoff/sgu_top_eco2.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out build/signoff/ci-sgu_top_eco2

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence of the ECO's final netlist, with the top's own settings.
ECO2_RTL_STAMP := $(call stamp,eco2-rtl,$(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(ECO2_DIR)/sgu_csr.patch $(TOOLS_DIR)/synth.tcl)
$(ECO2_WORK)/synth/sgu_top.v: $(ECO2_RTL_STAMP) $(sgu_top_PARTITION_LEF) $(sgu_top_PARTITION_SLOW_LIB) \
    | $(ECO2_WORK)/designs/sgu_top.json
	rm -rf $(ECO2_WORK)/synth && mkdir -p $(ECO2_WORK)/synth/stages $(ECO2_WORK)/synth/reports
	env SYNTH_TOP=sgu_top SYNTH_FILES="$(ECO2_WORK)/rtl/sgu_pkg.sv $(ECO2_WORK)/rtl/sgu_top.sv" \
	  SYNTH_LIBRARY_DIRS="$(ECO2_WORK)/rtl" \
	  SYNTH_LIBS="$(call asap7_libs,SS) $(sgu_top_SRAM_LIBS)" \
	  SYNTH_LEFS="$(ASAP7_LEFS) $(sgu_top_SRAM_LEFS)" SYNTH_DONT_USE="$(ASAP7_SYNTH_DONT_USE)" \
	  SYNTH_SDC="$(sgu_top_SDC)" SYNTH_STAGES=$(ECO2_WORK)/synth/stages \
	  SYNTH_REPORTS=$(ECO2_WORK)/synth/reports SYNTH_NETLIST=$@.new SYNTH_THREADS=$(sgu_top_THREADS) \
	  $(SYNTH_CMD) > $(ECO2_WORK)/synth/synth.log 2>&1 || (tail -n 30 $(ECO2_WORK)/synth/synth.log; exit 1)
	mv $@.new $@

.PHONY: eco2-synth
eco2-synth: $(ECO2_WORK)/synth/sgu_top.v

# LAYOUT
# The start is the base top's final database. The script finds what it needs by query and
# reconnects spare and tie cells only; the changed nets lose their wiring and are then routed
# alone, up to ECO2_TOP_LAYER, with every other net's wiring held, and spliced into its DEF.
sgu_top_ECO2 = $(sgu_top_WORK)/results/asap7/sgu_top/eco2
sgu_top_ECO2_LOGS = $(sgu_top_WORK)/logs/asap7/sgu_top/eco2
ECO2_TOP_LAYER = M4
ECO2_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ECO2_LEFS = $(foreach tag,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(sgu_top_SRAM_LEFS) \
  $(sgu_top_PARTITION_LEF)
ECO2_LAYOUT_STAMP := $(call stamp,eco2-layout,$(ECO2_DIR)/layout.tcl $(FLOW_DIR)/common/revision_ties.tcl $(sgu_top_SDC))
ECO2_ROUTE_STAMP := $(call stamp,eco2-route,$(PROJECT_ROOT)/eco/metal_route.py $(PROJECT_ROOT)/eco/metal_route.tcl)

$(sgu_top_ECO2)/eco2.def $(sgu_top_ECO2)/changed_nets.txt &: THREADS = $(sgu_top_THREADS)
$(sgu_top_ECO2)/eco2.def $(sgu_top_ECO2)/changed_nets.txt &: $(sgu_top_ECO)/6_final.odb $(ECO2_LAYOUT_STAMP) \
    $(sgu_top_PARTITION_TYPICAL_LIB)
	mkdir -p $(sgu_top_ECO2) $(sgu_top_ECO2_LOGS)
	env ODB_FILE=$< SDC_FILES="$(sgu_top_SDC)" \
	  SLOW_LIB_FILES="$(call asap7_libs,SS) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_SLOW_LIB)" \
	  FAST_LIB_FILES="$(call asap7_libs,FF) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_FAST_LIB)" \
	  TYPICAL_LIB_FILES="$(call asap7_libs,TT) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_TYPICAL_LIB)" \
	  PLATFORM_DIR=$(ASAP7_DIR) PROJECT_FLOW=$(FLOW_DIR) \
	  ECO_DEF=$(sgu_top_ECO2)/eco2.def.new ECO_CHANGED_NETS=$(sgu_top_ECO2)/changed_nets.txt \
	  $(PNR_CMD) $(ECO2_DIR)/layout.tcl > $(sgu_top_ECO2_LOGS)/eco2_layout.log 2>&1 \
	  || (tail -n 30 $(sgu_top_ECO2_LOGS)/eco2_layout.log; exit 1)
	mv $(sgu_top_ECO2)/eco2.def.new $(sgu_top_ECO2)/eco2.def

$(sgu_top_ECO2)/6_final.def: THREADS = $(sgu_top_THREADS)
$(sgu_top_ECO2)/6_final.def: $(sgu_top_ECO2)/eco2.def $(ECO2_ROUTE_STAMP)
	$(PYTHON) $(PROJECT_ROOT)/eco/metal_route.py hold $(foreach lef,$(ECO2_TECH_LEF) $(ECO2_LEFS),--lef $(lef)) \
	  --def $< --changed $(sgu_top_ECO2)/changed_nets.txt --out $(sgu_top_ECO2)/scratch.def
	env ECO_TECH_LEF=$(ECO2_TECH_LEF) ECO_LEFS="$(ECO2_LEFS)" ECO_SCRATCH_DEF=$(sgu_top_ECO2)/scratch.def \
	  ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_THREADS=$(THREADS) ECO_ROUTED_DEF=$(sgu_top_ECO2)/routed.def \
	  ECO_DRC_REPORT=$(sgu_top_ECO2)/eco2_drc.rpt \
	  $(PNR_CMD) $(PROJECT_ROOT)/eco/metal_route.tcl > $(sgu_top_ECO2_LOGS)/eco2_route.log 2>&1 \
	  || (tail -n 30 $(sgu_top_ECO2_LOGS)/eco2_route.log; exit 1)
	$(PYTHON) $(PROJECT_ROOT)/eco/metal_route.py splice $(foreach lef,$(ECO2_TECH_LEF) $(ECO2_LEFS),--lef $(lef)) \
	  --def $< --routed $(sgu_top_ECO2)/routed.def --changed $(sgu_top_ECO2)/changed_nets.txt \
	  --top-layer $(ECO2_TOP_LAYER) --out $@.new | tee $(sgu_top_ECO2_LOGS)/eco2_splice.log
	mv $@.new $@

$(sgu_top_ECO2)/6_final.odb $(sgu_top_ECO2)/6_final.v &: $(sgu_top_ECO2)/6_final.def
	env LEF_FILES="$(ECO2_TECH_LEF) $(ECO2_LEFS)" DEF_FILE=$< ODB_FILE=$(sgu_top_ECO2)/6_final.odb \
	  VERILOG_FILE=$(sgu_top_ECO2)/6_final.v $(PNR_CMD) $(PROJECT_ROOT)/eco/def_views.tcl \
	  > $(sgu_top_ECO2_LOGS)/eco2_views.log 2>&1 || (tail -n 30 $(sgu_top_ECO2_LOGS)/eco2_views.log; exit 1)

$(sgu_top_ECO2)/6_final.gds: $(sgu_top_ECO2)/6_final.def
	$(sgu_top_ORFS) FLOW_VARIANT=eco2 do-gds

.PHONY: eco2-sgu_top
eco2-sgu_top: $(sgu_top_ECO2)/6_final.gds $(sgu_top_ECO2)/6_final.v $(ECO2_WORK)/synth/sgu_top.v

# OWN CHECKS OF THE ECO
# Scan shift through every chain (the spare flops in use among them), four-state reset, the
# saturation bench on the final netlist, and the patched netlist's global route again.
ECO2_CHECKS_DIR_OWN = $(BUILD_ROOT)/checks-eco2/own
.PHONY: eco2-checks
eco2-checks: eco2-saturation-netlist
	$(MAKE) scan-shift-sgu_top four-state-sgu_top global-route-check \
	  sgu_top_CHECK_RESULTS=$(sgu_top_ECO2) CHECKS_DIR=$(ECO2_CHECKS_DIR_OWN) SGU_PARTITION_VIEWS=layout

# HAND-OFF VIEWS
# The views of the ECO's top, written and read back as the base top's are.
ECO2_VIEWS_DIR = $(BUILD_ROOT)/views-eco2
.PHONY: eco2-views
eco2-views: $(sgu_top_ECO2)/6_final.odb
	$(MAKE) views sgu_top_FINAL=$(sgu_top_ECO2) sgu_top_FINAL_DEF=$(sgu_top_ECO2)/6_final.def \
	  VIEWS_DIR=$(ECO2_VIEWS_DIR) SGU_PARTITION_VIEWS=layout
