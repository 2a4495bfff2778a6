# ECO 1: SATURATING EVENT COUNTERS
# The frozen design's sources and scripts stay as they are. The patches in
# eco/saturating_counters apply to a copy of the sources in build/eco1, which the ECO's
# synthesis, benches and sign-off configuration read. The layout change is a script on the hold
# ECO's final database, written as the flow variant eco1.
# Included after flow/flow.mk, flow/sgu_top/targets.mk and tools/checks.mk.
ECO1_DIR = $(PROJECT_ROOT)/eco/saturating_counters
ECO1_WORK = $(BUILD_ROOT)/eco1
ECO1_PATCHES = $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_SOURCES_STAMP := $(call stamp,eco1-sources,$(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/macros/*.sv \
  $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tests/cases/*) $(PROJECT_ROOT)/designs/sgu_top.json $(ECO1_PATCHES))

# PATCHED SOURCES
# The design description names the copy's files, so that sign-off reads the patched RTL.
$(ECO1_WORK)/designs/sgu_top.json: $(ECO1_SOURCES_STAMP)
	rm -rf $(ECO1_WORK)/rtl $(ECO1_WORK)/tb $(ECO1_WORK)/tests $(ECO1_WORK)/designs
	mkdir -p $(ECO1_WORK)/designs
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/tests $(ECO1_WORK)/
	for patch in $(ECO1_PATCHES); do patch -p1 --forward --silent -d $(ECO1_WORK) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open("$(PROJECT_ROOT)/designs/sgu_top.json")); \
	  local = lambda path: "build/eco1/" + path if path.split("/")[0] in ("rtl", "tb", "tests") else path; \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["data"] = [local(path) for path in design["bench"]["data"]]; \
	  json.dump(design, open("$@.new", "w"), indent=2)'
	mv $@.new $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_WORK)/designs/sgu_top.json

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence of the ECO's final netlist, with the settings of the top's
# own synthesis.
ECO1_RTL_STAMP := $(call stamp,eco1-rtl,$(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(ECO1_DIR)/sgu_csr.patch)
$(ECO1_WORK)/synth/sgu_top.v: $(ECO1_RTL_STAMP) $(sgu_top_PARTITION_LEF) $(sgu_top_PARTITION_SLOW_LIB) \
    $(TOOLS_DIR)/synth.tcl | $(ECO1_WORK)/designs/sgu_top.json
	rm -rf $(ECO1_WORK)/synth && mkdir -p $(ECO1_WORK)/synth/stages $(ECO1_WORK)/synth/reports
	env SYNTH_TOP=sgu_top SYNTH_FILES="$(ECO1_WORK)/rtl/sgu_pkg.sv $(ECO1_WORK)/rtl/sgu_top.sv" \
	  SYNTH_LIBRARY_DIRS="$(ECO1_WORK)/rtl" \
	  SYNTH_LIBS="$(call asap7_libs,SS) $(sgu_top_SRAM_LIBS)" \
	  SYNTH_LEFS="$(ASAP7_LEFS) $(sgu_top_SRAM_LEFS)" SYNTH_DONT_USE="$(ASAP7_SYNTH_DONT_USE)" \
	  SYNTH_SDC="$(sgu_top_SDC)" SYNTH_STAGES=$(ECO1_WORK)/synth/stages \
	  SYNTH_REPORTS=$(ECO1_WORK)/synth/reports SYNTH_NETLIST=$@.new SYNTH_THREADS=$(sgu_top_THREADS) \
	  $(SYNTH_CMD) > $(ECO1_WORK)/synth/synth.log 2>&1 || (tail -n 30 $(ECO1_WORK)/synth/synth.log; exit 1)
	mv $@.new $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_WORK)/synth/sgu_top.v

# LAYOUT
# The start is the released top: the hold ECO's final database.
sgu_top_ECO1 = $(sgu_top_WORK)/results/asap7/sgu_top/eco1
sgu_top_ECO1_LOGS = $(sgu_top_WORK)/logs/asap7/sgu_top/eco1
ECO1_LAYOUT_STAMP := $(call stamp,eco1-layout,$(ECO1_DIR)/layout.tcl $(sgu_top_SDC))

$(sgu_top_ECO1)/5_route.odb $(sgu_top_ECO1)/5_route.sdc: THREADS = $(sgu_top_THREADS)
$(sgu_top_ECO1)/5_route.odb $(sgu_top_ECO1)/5_route.sdc &: $(sgu_top_ECO)/6_final.odb $(ECO1_LAYOUT_STAMP) \
    $(sgu_top_PARTITION_TYPICAL_LIB)
	mkdir -p $(sgu_top_ECO1) $(sgu_top_ECO1_LOGS)
	env ODB_FILE=$< ECO_DIR=$(sgu_top_ECO1) SDC_FILES="$(sgu_top_SDC)" \
	  SLOW_LIB_FILES="$(call asap7_libs,SS) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_SLOW_LIB)" \
	  FAST_LIB_FILES="$(call asap7_libs,FF) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_FAST_LIB)" \
	  TYPICAL_LIB_FILES="$(call asap7_libs,TT) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_TYPICAL_LIB)" \
	  DONT_USE_CELLS='$(ASAP7_DONT_USE)' PLATFORM_DIR=$(ASAP7_DIR) PROJECT_FLOW=$(FLOW_DIR) \
	  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR_CMD) $(ECO1_DIR)/layout.tcl \
	  > $(sgu_top_ECO1_LOGS)/5_5_eco_counters.log 2>&1 \
	  || (tail -n 30 $(sgu_top_ECO1_LOGS)/5_5_eco_counters.log; exit 1)
	grep -E "^(BEFORE|AFTER) ECO|^worst slack|^tns|violating endpoints|^clear term:|^counter [0-9]|^cells added|^nets rerouted" \
	  $(sgu_top_ECO1_LOGS)/5_5_eco_counters.log

$(sgu_top_ECO1)/6_final.odb $(sgu_top_ECO1)/6_final.def $(sgu_top_ECO1)/6_final.gds &: $(sgu_top_ECO1)/5_route.odb
	$(sgu_top_ORFS) FLOW_VARIANT=eco1 do-finish do-gds

.PHONY: eco1-sgu_top
eco1-sgu_top: $(sgu_top_ECO1)/6_final.gds $(ECO1_WORK)/synth/sgu_top.v

# OWN CHECKS OF THE ECO'S TOP
# The checks of the released top, run again on the ECO's final layout in folders of their own.
ECO1_CHECKS_DIR = $(BUILD_ROOT)/checks-eco1
ECO1_VIEWS_DIR = $(BUILD_ROOT)/views-eco1
ECO1_SIGNOFF_RUN = $(SIGNOFF_RUNS)/sgu_top_eco1

.PHONY: eco1-checks eco1-views eco1-ir-hot-spots eco1-totals eco1-floorplan
eco1-checks: eco1-ir-hot-spots eco1-totals eco1-floorplan eco1-saturation eco1-layout-fault
	$(MAKE) scan-shift-sgu_top four-state-sgu_top flat-timing-sgu_top port-skew-sgu_top \
	  sgu_top_CHECK_RESULTS=$(sgu_top_ECO1) CHECKS_DIR=$(ECO1_CHECKS_DIR) SGU_PARTITION_VIEWS=layout

eco1-ir-hot-spots:
	$(PYTHON) $(PROJECT_ROOT)/scripts/ir_hot_spots.py --level sgu_top --def $(sgu_top_ECO1)/6_final.def \
	  --voltages $(ECO1_SIGNOFF_RUN)/ir/VDD.voltage.csv $(ECO1_SIGNOFF_RUN)/ir/VSS.voltage.csv

eco1-totals:
	mkdir -p $(ECO1_CHECKS_DIR)
	$(PYTHON) $(PROJECT_ROOT)/scripts/hierarchy_totals.py --partition $(sgu_partition_WORK)/6_final.def \
	  --top $(sgu_top_ECO1)/6_final.def --report $(ECO1_CHECKS_DIR)/hierarchy_totals.txt

eco1-floorplan:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --level sgu_top --def $(sgu_top_ECO1)/6_final.def \
	  --config $(FLOW_DIR)/sgu_top/config.mk --lef $(sgu_partition_RESULTS)/sgu_partition.lef

# The hand-off views of the ECO's top, read back with the partition's
eco1-views:
	$(MAKE) views sgu_top_FINAL=$(sgu_top_ECO1) sgu_top_FINAL_DEF=$(sgu_top_ECO1)/6_final.def \
	  VIEWS_DIR=$(ECO1_VIEWS_DIR) SGU_PARTITION_VIEWS=layout

# COUNTER SATURATION
# The saturation bench of the patched copy on the patched RTL and on the ECO's final netlist with
# the partition's. It must fail on the frozen RTL, which wraps.
ECO1_SATURATION_DIR = $(ECO1_CHECKS_DIR)/saturation
.PHONY: eco1-saturation
eco1-saturation: $(ECO1_WORK)/designs/sgu_top.json
	SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) $(PROJECT_ROOT)/scripts/counter_saturation.py --rtl-dir $(ECO1_WORK) \
	  --out $(ECO1_SATURATION_DIR)/rtl
	SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) $(PROJECT_ROOT)/scripts/counter_saturation.py --rtl-dir $(ECO1_WORK) \
	  --netlist $(sgu_top_ECO1)/6_final.v $(sgu_partition_RESULTS)/6_final.v --out $(ECO1_SATURATION_DIR)/netlist
	rm -rf $(ECO1_SATURATION_DIR)/frozen && mkdir -p $(ECO1_SATURATION_DIR)/frozen/sources
	ln -s $(PROJECT_ROOT)/rtl $(ECO1_SATURATION_DIR)/frozen/sources/rtl
	ln -s $(ECO1_WORK)/tb $(ECO1_SATURATION_DIR)/frozen/sources/tb
	ln -s $(ECO1_WORK)/tests $(ECO1_SATURATION_DIR)/frozen/sources/tests
	if SIM_CMD="$(SIM_BOUNDED_CMD)" $(PYTHON) $(PROJECT_ROOT)/scripts/counter_saturation.py \
	  --rtl-dir $(ECO1_SATURATION_DIR)/frozen/sources --out $(ECO1_SATURATION_DIR)/frozen/run \
	  > $(ECO1_SATURATION_DIR)/frozen/check.log 2>&1; then \
	  echo "saturation bench passed the frozen RTL, which wraps"; exit 1; fi
	grep -m 1 "BENCH FAIL" $(ECO1_SATURATION_DIR)/frozen/check.log

# The layout script must stop on a database without the counters: the partition's.
ECO1_LAYOUT_FAULT_DIR = $(ECO1_CHECKS_DIR)/layout_fault
.PHONY: eco1-layout-fault
eco1-layout-fault: THREADS = $(sgu_top_THREADS)
eco1-layout-fault:
	rm -rf $(ECO1_LAYOUT_FAULT_DIR) && mkdir -p $(ECO1_LAYOUT_FAULT_DIR)
	if env ODB_FILE=$(sgu_partition_RESULTS)/6_final.odb ECO_DIR=$(ECO1_LAYOUT_FAULT_DIR) \
	  SDC_FILES="$(sgu_partition_SDC)" SLOW_LIB_FILES="$(call asap7_libs,SS) $(sgu_partition_SRAM_LIBS)" \
	  FAST_LIB_FILES="$(call asap7_libs,FF) $(sgu_partition_SRAM_LIBS)" \
	  TYPICAL_LIB_FILES="$(call asap7_libs,TT) $(sgu_partition_SRAM_LIBS)" \
	  DONT_USE_CELLS='$(ASAP7_DONT_USE)' PLATFORM_DIR=$(ASAP7_DIR) PROJECT_FLOW=$(FLOW_DIR) \
	  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR_CMD) $(ECO1_DIR)/layout.tcl > $(ECO1_LAYOUT_FAULT_DIR)/layout.log 2>&1; then \
	  echo "the ECO's layout script ran on a database without the counters"; exit 1; fi
	grep "found 0 counters, not 7" $(ECO1_LAYOUT_FAULT_DIR)/layout.log
