FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# ASAP7 LIBRARIES
# Slow corner first: its first file sets the units. LVT comes first, and SLVT is capped by
# the specification's share of cells.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_VTS = LVT RVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Flip-flops without a scan twin, latches and the platform's own bars. The platform's
# config.mk overwrites DONT_USE_CELLS, so the flow gets this list on make's command line.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

# Synthesis also keeps flip-flops to LVT, as the specification asks.
ASAP7_SYNTH_DONT_USE = $(ASAP7_DONT_USE) DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# LEVELS
sgu_partition_TOP = sgu_partition
sgu_partition_RTL ?= $(PROJECT_ROOT)/rtl/sgu_pkg.sv $(PROJECT_ROOT)/rtl/sgu_partition.sv
sgu_partition_RTL_DIRS ?= $(PROJECT_ROOT)/rtl
# The partition is synthesized again only when a file of its own design changes, not when the
# top's RTL does.
sgu_partition_RTL_SOURCES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/sgu_partition.json"))["files"]))'))
sgu_partition_SDC = $(PROJECT_ROOT)/constraints/sgu_partition.sdc \
  $(PROJECT_ROOT)/constraints/sgu_partition.scan.sdc
sgu_partition_MACROS = fakeram7_256x32
sgu_partition_CLOCKS = clk
sgu_partition_SCAN_OUTPUTS = scan_out
sgu_partition_TEST_HOLD = scan_en:0

# CONTENT STAMPS
# A stage is redone when the content of its sources changes, not their dates, which a checkout
# sets anew. $(call stamp,NAME,FILES) gives build/stamps/NAME, which lists the digest of each of
# FILES and is written again only when one of them differs from the last list. A file that does
# not exist yet is left out. Rules name the stamp in place of the sources.
STAMPS = $(BUILD_ROOT)/stamps
stamp_digests = (cd $(PROJECT_ROOT) && sha256sum $(sort $(patsubst $(PROJECT_ROOT)/%,%,$(2))) 2>/dev/null)
stamp = $(shell mkdir -p $(STAMPS); $(call stamp_digests,$(1),$(2)) | cmp -s - $(STAMPS)/$(1) \
  || $(call stamp_digests,$(1),$(2)) > $(STAMPS)/$(1); echo $(STAMPS)/$(1))

FLOW_EXPORT_STAMP := $(call stamp,export,$(FLOW_DIR)/common/export.tcl $(FLOW_DIR)/common/cell_count.py)
FLOW_PICTURE_STAMP := $(call stamp,picture,$(FLOW_DIR)/common/picture.tcl)
FLOW_ABSTRACT_STAMP := $(call stamp,abstract,$(FLOW_DIR)/common/abstract.tcl)

# Scripts that the make rules run themselves, and not the layout flow
FLOW_OWN_SCRIPTS = $(addprefix $(FLOW_DIR)/common/,export.tcl cell_count.py picture.tcl abstract.tcl views.tcl sdc_readback.tcl) \
  $(addprefix $(FLOW_DIR)/sgu_top/,targets.mk eco_hold.tcl partition_placeholder.py)

# LEVEL RULES
# $(1) is the level. Each level has flow/LEVEL/config.mk and works in build/LEVEL.
# Synthesis and layout results depend on the thread count, so each level keeps the count
# that its recorded layout was built at (LEVEL_THREADS).
define level_rules
$(1)_THREADS ?= $(THREADS)
$(1)_WORK = $(BUILD_ROOT)/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_LOGS = $$($(1)_WORK)/logs/asap7/$(1)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/$(1)/base
$(1)_SRAM_LIBS = $$(foreach macro,$$($(1)_MACROS),$(ASAP7_DIR)/lib/NLDM/$$(macro).lib)
$(1)_SRAM_LEFS = $$(foreach macro,$$($(1)_MACROS),$(ASAP7_DIR)/lef/$$(macro).lef)
$(1)_HOOKS = $$(filter-out $(FLOW_OWN_SCRIPTS),$$(wildcard $(FLOW_DIR)/$(1)/*) $$(wildcard $(FLOW_DIR)/common/*))
$(1)_HOOKS_STAMP := $$(call stamp,$(1)-flow,$$($(1)_HOOKS))
$(1)_RTL_SOURCES ?= $(wildcard $(PROJECT_ROOT)/rtl/*.sv)
$(1)_SOURCE_STAMP := $$(call stamp,$(1)-sources,$$($(1)_RTL_SOURCES) $$($(1)_SDC) $(TOOLS_DIR)/synth.tcl)
$(1)_SDC_STAMP := $$(call stamp,$(1)-sdc,$$($(1)_SDC))
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$$($(1)_WORK) \
  PROJECT_FLOW=$(FLOW_DIR) FLOW_SDC=$$($(1)_RESULTS)/1_2_yosys.sdc \
  SYNTH_NETLIST_FILES=$$($(1)_WORK)/synth/$(1).v \
  OPENROAD_EXE=$(PNR_EXE) PNR_CTS_SKEW_OPTION='$(PNR_CTS_SKEW_OPTION)' NUM_CORES=$$($(1)_THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' $(ORFS_ARGS)

# Synthesis
$$($(1)_WORK)/synth/$(1).v: $$($(1)_SOURCE_STAMP)
	rm -rf $$($(1)_WORK)/synth && mkdir -p $$($(1)_WORK)/synth/stages $$($(1)_WORK)/synth/reports
	env SYNTH_TOP=$$($(1)_TOP) SYNTH_FILES="$$($(1)_RTL)" SYNTH_LIBRARY_DIRS="$$($(1)_RTL_DIRS)" \
	  SYNTH_LIBS="$$(call asap7_libs,SS) $$($(1)_SRAM_LIBS)" \
	  SYNTH_LEFS="$(ASAP7_LEFS) $$($(1)_SRAM_LEFS)" SYNTH_DONT_USE="$(ASAP7_SYNTH_DONT_USE)" \
	  SYNTH_SDC="$$($(1)_SDC)" SYNTH_STAGES=$$($(1)_WORK)/synth/stages \
	  SYNTH_REPORTS=$$($(1)_WORK)/synth/reports SYNTH_NETLIST=$$@.new SYNTH_THREADS=$$($(1)_THREADS) \
	  $(SYNTH_CMD) > $$($(1)_WORK)/synth/synth.log 2>&1 || (tail -n 30 $$($(1)_WORK)/synth/synth.log; exit 1)
	cat $$($(1)_WORK)/synth/reports/synth_results.txt
	$(PYTHON) $(FLOW_DIR)/common/cell_count.py --stage synth $$@.new $$($(1)_WORK)/synth/cells.txt
	mv $$@.new $$@

# The flow takes the netlist as written. Make is told that 1_2_yosys.v and 1_2_yosys.sdc
# are up to date, or the stock flow would run its own synthesis again.
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_WORK)/synth/$(1).v
	mkdir -p $$($(1)_RESULTS)
	cp $$< $$($(1)_RESULTS)/1_2_yosys.v
	cat $$($(1)_SDC) > $$($(1)_RESULTS)/1_2_yosys.sdc
	rm -f $$@
	$$($(1)_ORFS) -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_HOOKS_STAMP)
	$$($(1)_ORFS) do-floorplan

# Global placement, as far as continuous integration goes
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_5_place_dp.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_5_place_dp.odb
	$$($(1)_ORFS) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish do-gds

# Placed views: DEF for sign-off's early run, the netlist, a picture and a summary
$$($(1)_WORK)/%.def: $$($(1)_RESULTS)/%.odb $(FLOW_EXPORT_STAMP)
	env ODB_FILE=$$< DEF_FILE=$$@ VERILOG_FILE=$$(@:.def=.v) \
	  $(PNR_CMD) $(FLOW_DIR)/common/export.tcl > $$(@:.def=.export.log) 2>&1 \
	  || (tail -n 20 $$(@:.def=.export.log); exit 1)
	$(PYTHON) $(FLOW_DIR)/common/cell_count.py --stage $$* $$(@:.def=.v) $$(@:.def=.cells.txt)

$$($(1)_WORK)/%.png: $$($(1)_WORK)/%.def $(FLOW_PICTURE_STAMP)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$$< IMAGE_FILE=$$@ \
	  LEF_FILES="$(ASAP7_LEFS) $$($(1)_SRAM_LEFS)" \
	  $(OPENROAD) -exit -no_splash $(FLOW_DIR)/common/picture.tcl > $$(@:.png=.picture.log) 2>&1 \
	  || (tail -n 20 $$(@:.png=.picture.log); exit 1)

# Block views for the parent: LEF and parasitics from the final layout, then one timing view
# for each corner, in a session of its own, from the constraints without their driving cells
$$($(1)_RESULTS)/$(1).lef $$($(1)_RESULTS)/6_final.spef &: $$($(1)_RESULTS)/6_final.odb $(FLOW_ABSTRACT_STAMP)
	env VIEW=layout LIB_FILES="$$(call asap7_libs,SS) $$($(1)_SRAM_LIBS)" ODB_FILE=$$< \
	  LEF_FILE=$$($(1)_RESULTS)/$(1).lef SPEF_FILE=$$($(1)_RESULTS)/6_final.spef \
	  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR_CMD) $(FLOW_DIR)/common/abstract.tcl > $$($(1)_LOGS)/7_abstract_layout.log 2>&1 \
	  || (tail -n 20 $$($(1)_LOGS)/7_abstract_layout.log; exit 1)

$$($(1)_RESULTS)/$(1)_abstract.sdc: $$($(1)_SDC_STAMP)
	cat $$($(1)_SDC) | grep -v '^ *set_driving_cell' > $$@

$$($(1)_RESULTS)/$(1)_slow.lib: ASAP7_CORNER = SS
$$($(1)_RESULTS)/$(1)_fast.lib: ASAP7_CORNER = FF
$$($(1)_RESULTS)/$(1)_%.lib: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.spef \
    $$($(1)_RESULTS)/$(1)_abstract.sdc $(FLOW_ABSTRACT_STAMP)
	env VIEW=$$* LIB_FILES="$$(call asap7_libs,$$(ASAP7_CORNER)) $$($(1)_SRAM_LIBS)" ODB_FILE=$$< \
	  SPEF_FILE=$$($(1)_RESULTS)/6_final.spef ABSTRACT_SDC=$$($(1)_RESULTS)/$(1)_abstract.sdc \
	  TIMING_FILE=$$@ $(PNR_CMD) $(FLOW_DIR)/common/abstract.tcl > $$($(1)_LOGS)/7_abstract_$$*.log 2>&1 \
	  || (tail -n 20 $$($(1)_LOGS)/7_abstract_$$*.log; exit 1)
	grep -A1 "^worst slack" $$($(1)_LOGS)/7_abstract_$$*.log || true

# A script of one's own in the level's flow settings: make run-LEVEL SCRIPT=file.tcl
run-$(1):
	$$($(1)_ORFS) run RUN_SCRIPT=$$(abspath $$(SCRIPT))

.PRECIOUS: $$($(1)_WORK)/%.def
.PHONY: run-$(1) synth-$(1) floorplan-$(1) place-$(1) dplace-$(1) cts-$(1) grt-$(1) route-$(1) finish-$(1) abstract-$(1) equivalence-$(1) clean-$(1)
synth-$(1): $$($(1)_RESULTS)/1_synth.odb
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $$($(1)_WORK)/3_3_place_gp.def $$($(1)_WORK)/3_3_place_gp.png
dplace-$(1): $$($(1)_WORK)/3_5_place_dp.def $$($(1)_WORK)/3_5_place_dp.png
cts-$(1): $$($(1)_WORK)/4_cts.def
grt-$(1): $$($(1)_RESULTS)/5_1_grt.odb
route-$(1): $$($(1)_WORK)/5_route.def
finish-$(1): $$($(1)_WORK)/6_final.def $$($(1)_WORK)/6_final.png
abstract-$(1): $$($(1)_RESULTS)/$(1).lef $$($(1)_RESULTS)/$(1)_slow.lib $$($(1)_RESULTS)/$(1)_fast.lib

# Equivalence of the last placed netlist with the RTL, scan held off
equivalence-$(1): $$($(1)_WORK)/3_3_place_gp.def
	$$(call equivalence_job,$$(realpath $$($(1)_WORK))/equivalence,$$($(1)_TOP),$$($(1)_RTL),$$($(1)_RTL_DIRS),$$(call asap7_libs,SS) $$($(1)_SRAM_LIBS),$$($(1)_WORK)/3_3_place_gp.v,$$($(1)_WORK)/synth/stages,$$($(1)_CLOCKS),$$($(1)_TEST_HOLD),$$($(1)_SCAN_OUTPUTS))

clean-$(1):
	rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects \
	  $$($(1)_WORK)/synth $$($(1)_WORK)/equivalence $$($(1)_WORK)/*.def $$($(1)_WORK)/*.v $$($(1)_WORK)/*.png
endef

$(eval $(call level_rules,sgu_partition))
