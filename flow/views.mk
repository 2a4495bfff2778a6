# HAND-OFF VIEWS
# Included after flow/flow.mk and flow/sgu_top/targets.mk. The top's views are written with the
# partition's layout views loaded, so make views needs SGU_PARTITION_VIEWS=layout.
VIEWS_DIR = $(BUILD_ROOT)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_MODES = func shift
VIEWS_STAMP := $(call stamp,views,$(FLOW_DIR)/common/views.tcl)
VIEWS_READBACK_STAMP := $(call stamp,views-readback,$(FLOW_DIR)/common/sdc_readback.tcl)
VIEWS_CHECK_STAMP := $(call stamp,views-check,$(PROJECT_ROOT)/scripts/views_check.py)

ifneq ($(filter views views-check-fault,$(MAKECMDGOALS)),)
ifneq ($(SGU_PARTITION_VIEWS),layout)
$(error make views needs SGU_PARTITION_VIEWS=layout, or the top would be rebuilt on the placeholder)
endif
endif

# FINAL LAYOUTS
sgu_partition_FINAL = $(sgu_partition_RESULTS)
sgu_partition_FINAL_DEF = $(sgu_partition_WORK)/6_final.def
sgu_top_FINAL = $(sgu_top_ECO)
sgu_top_FINAL_DEF = $(sgu_top_ECO)/6_final.def

# MACRO VIEWS BY CORNER
sgu_partition_VIEW_LIBS_slow = $(call asap7_libs,SS) $(sgu_partition_SRAM_LIBS)
sgu_partition_VIEW_LIBS_fast = $(call asap7_libs,FF) $(sgu_partition_SRAM_LIBS)
sgu_partition_VIEW_LEFS = $(ASAP7_LEFS) $(sgu_partition_SRAM_LEFS)
sgu_top_VIEW_LIBS_slow = $(call asap7_libs,SS) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_SLOW_LIB)
sgu_top_VIEW_LIBS_fast = $(call asap7_libs,FF) $(sgu_top_MACRO_LIBS) $(sgu_top_PARTITION_FAST_LIB)
sgu_top_VIEW_LEFS = $(ASAP7_LEFS) $(sgu_top_SRAM_LEFS)

# $(call sdc_readback,LEVEL,CORNER,SDC,PREFIX) reads SDC back at one corner against the slack
# and constraint gaps that PREFIX.slack.txt and PREFIX.check_setup.txt hold.
sdc_readback = (env CORNER=$(2) LIB_FILES="$($(1)_VIEW_LIBS_$(2))" LEF_FILES="$($(1)_VIEW_LEFS)" \
  NETLIST_FILE=$($(1)_VIEWS)/$(1).v DESIGN=$(1) SPEF_FILE=$($(1)_VIEWS)/$(1).spef SDC_FILE=$(3) \
  SLACK_FILE=$(4).slack.txt GAPS_FILE=$(4).check_setup.txt WORK_DIR=$(dir $(4)) \
  $(PNR_CMD) $(FLOW_DIR)/common/sdc_readback.tcl > $(4)_readback_$(2).log 2>&1; \
  status=$$?; grep -E "^(sdc read-back|FAIL)" $(4)_readback_$(2).log || tail -n 20 $(4)_readback_$(2).log; exit $$status)

# $(1) is the level: GDS, netlists and the mode constraints, alike at both levels
define view_rules
$(1)_VIEWS = $(VIEWS_DIR)/$(1)

$$($(1)_VIEWS)/$(1).gds: $$($(1)_FINAL)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1)_physical.v &: $$($(1)_FINAL)/6_final.odb $(VIEWS_STAMP)
	mkdir -p $$($(1)_VIEWS) $(VIEWS_WORK)
	env VIEW=netlist ODB_FILE=$$< NETLIST_FILE=$$($(1)_VIEWS)/$(1).v \
	  PHYSICAL_NETLIST_FILE=$$($(1)_VIEWS)/$(1)_physical.v \
	  $(PNR_CMD) $(FLOW_DIR)/common/views.tcl > $(VIEWS_WORK)/$(1)_netlist.log 2>&1 \
	  || (tail -n 20 $(VIEWS_WORK)/$(1)_netlist.log; exit 1)

# Each mode's constraints are written on the layout with both corners loaded, and then read back
# on the hand-off netlist and parasitics in a fresh session for each corner, which must give the
# same constraint gaps and slack.
$$(foreach mode,$(VIEW_MODES),$$($(1)_VIEWS)/$(1)_$$(mode).sdc): $$($(1)_VIEWS)/$(1)_%.sdc: \
    $$($(1)_FINAL)/6_final.odb $$($(1)_VIEWS)/$(1).spef $$($(1)_VIEWS)/$(1).v \
    $$($(1)_SDC_STAMP) $(VIEWS_STAMP) $(VIEWS_READBACK_STAMP)
	env VIEW=sdc SIGNOFF_MODE=$$* SLOW_LIB_FILES="$$($(1)_VIEW_LIBS_slow)" FAST_LIB_FILES="$$($(1)_VIEW_LIBS_fast)" \
	  ODB_FILE=$$< SPEF_FILE=$$($(1)_VIEWS)/$(1).spef SDC_FILES="$$($(1)_SDC)" SDC_FILE=$$@.new \
	  SLACK_FILE=$(VIEWS_WORK)/$(1)_$$*.slack.txt GAPS_FILE=$(VIEWS_WORK)/$(1)_$$*.check_setup.txt \
	  $(PNR_CMD) $(FLOW_DIR)/common/views.tcl > $(VIEWS_WORK)/$(1)_$$*_sdc.log 2>&1 \
	  || (tail -n 20 $(VIEWS_WORK)/$(1)_$$*_sdc.log; exit 1)
	$$(call sdc_readback,$(1),slow,$$@.new,$(VIEWS_WORK)/$(1)_$$*)
	$$(call sdc_readback,$(1),fast,$$@.new,$(VIEWS_WORK)/$(1)_$$*)
	mv $$@.new $$@

$(1)_VIEW_FILES = $$(addprefix $$($(1)_VIEWS)/$(1),.gds .lef _slow.lib _fast.lib .v _physical.v .spef \
  $$(foreach mode,$(VIEW_MODES),_$$(mode).sdc))
endef

$(eval $(call view_rules,sgu_partition))
$(eval $(call view_rules,sgu_top))

# PARTITION
# The partition's LEF, timing views and parasitics are the ones that the top was built with.
$(sgu_partition_VIEWS)/sgu_partition.lef: $(sgu_partition_RESULTS)/sgu_partition.lef
$(sgu_partition_VIEWS)/sgu_partition_slow.lib: $(sgu_partition_RESULTS)/sgu_partition_slow.lib
$(sgu_partition_VIEWS)/sgu_partition_fast.lib: $(sgu_partition_RESULTS)/sgu_partition_fast.lib
$(sgu_partition_VIEWS)/sgu_partition.spef: $(sgu_partition_RESULTS)/6_final.spef
$(addprefix $(sgu_partition_VIEWS)/sgu_partition,.lef _slow.lib _fast.lib .spef):
	mkdir -p $(@D)
	cp $< $@

# TOP
# Written as the partition's are, by the same script: LEF and parasitics from the layout, then
# one timing view for each corner in a session of its own, with the queue SRAM and the
# partition's view of that corner loaded.
$(sgu_top_VIEWS)/sgu_top.lef $(sgu_top_VIEWS)/sgu_top.spef &: $(sgu_top_FINAL)/6_final.odb $(FLOW_ABSTRACT_STAMP)
	mkdir -p $(sgu_top_VIEWS) $(VIEWS_WORK)
	env VIEW=layout LIB_FILES="$(sgu_top_VIEW_LIBS_slow)" ODB_FILE=$< \
	  LEF_FILE=$(sgu_top_VIEWS)/sgu_top.lef SPEF_FILE=$(sgu_top_VIEWS)/sgu_top.spef \
	  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(PNR_CMD) $(FLOW_DIR)/common/abstract.tcl > $(VIEWS_WORK)/sgu_top_layout.log 2>&1 \
	  || (tail -n 20 $(VIEWS_WORK)/sgu_top_layout.log; exit 1)

$(VIEWS_WORK)/sgu_top_abstract.sdc: $(sgu_top_SDC_STAMP)
	mkdir -p $(@D)
	cat $(sgu_top_SDC) | grep -v '^ *set_driving_cell' > $@

$(sgu_top_VIEWS)/sgu_top_%.lib: $(sgu_top_FINAL)/6_final.odb $(sgu_top_VIEWS)/sgu_top.spef \
    $(VIEWS_WORK)/sgu_top_abstract.sdc $(sgu_top_PARTITION_SLOW_LIB) $(sgu_top_PARTITION_FAST_LIB) $(FLOW_ABSTRACT_STAMP)
	env VIEW=$* LIB_FILES="$(sgu_top_VIEW_LIBS_$*)" ODB_FILE=$< SPEF_FILE=$(sgu_top_VIEWS)/sgu_top.spef \
	  ABSTRACT_SDC=$(VIEWS_WORK)/sgu_top_abstract.sdc TIMING_FILE=$@ \
	  $(PNR_CMD) $(FLOW_DIR)/common/abstract.tcl > $(VIEWS_WORK)/sgu_top_$*.log 2>&1 \
	  || (tail -n 20 $(VIEWS_WORK)/sgu_top_$*.log; exit 1)
	grep -A1 "^worst slack" $(VIEWS_WORK)/sgu_top_$*.log

# READ-BACK CHECK
# Pins, directions, bus widths, outline and clocks of every level's views against each other,
# and the partition's pins where the top instantiates it
VIEWS_CHECK = $(PYTHON) $(PROJECT_ROOT)/scripts/views_check.py \
  --level sgu_partition $(sgu_partition_FINAL_DEF) --level sgu_top $(sgu_top_FINAL_DEF)

$(VIEWS_WORK)/views_check.log: $(sgu_partition_VIEW_FILES) $(sgu_top_VIEW_FILES) \
    $(sgu_partition_FINAL_DEF) $(sgu_top_FINAL_DEF) $(VIEWS_CHECK_STAMP)
	$(VIEWS_CHECK) --views $(VIEWS_DIR) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@
	cat $@

.PHONY: views views-check-fault
views: $(VIEWS_WORK)/views_check.log

# The check must fail on a copy of the views in which one partition pin has its direction
# flipped in the LEF, and the read-back on a mode SDC that has lost a port's input delays.
VIEWS_FAULTS = $(VIEWS_WORK)/faults
views-check-fault: $(sgu_partition_VIEW_FILES) $(sgu_top_VIEW_FILES)
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)/sgu_partition
	ln -s $(VIEWS_DIR)/sgu_top $(VIEWS_FAULTS)/sgu_top
	for file in $(sgu_partition_VIEW_FILES); do ln -s $$file $(VIEWS_FAULTS)/sgu_partition/; done
	rm $(VIEWS_FAULTS)/sgu_partition/sgu_partition.lef
	sed '/^  PIN event_bank_stall/,/^  END event_bank_stall/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(sgu_partition_VIEWS)/sgu_partition.lef > $(VIEWS_FAULTS)/sgu_partition/sgu_partition.lef
	if $(VIEWS_CHECK) --views $(VIEWS_FAULTS) > $(VIEWS_FAULTS)/check.log 2>&1; then \
	  echo "views check passed a flipped pin direction"; exit 1; fi
	grep "FAIL  sgu_partition: pin event_bank_stall is input in the LEF" $(VIEWS_FAULTS)/check.log
	grep -v 'ports {ret_ready}' $(sgu_top_VIEWS)/sgu_top_func.sdc > $(VIEWS_FAULTS)/sgu_top_func.sdc
	cp $(VIEWS_WORK)/sgu_top_func.slack.txt $(VIEWS_WORK)/sgu_top_func.check_setup.txt $(VIEWS_FAULTS)/
	if $(call sdc_readback,sgu_top,slow,$(VIEWS_FAULTS)/sgu_top_func.sdc,$(VIEWS_FAULTS)/sgu_top_func) \
	  > $(VIEWS_FAULTS)/readback.txt; then echo "sdc read-back passed a port without input delays"; exit 1; fi
	grep "FAIL  sdc read-back: check_setup differs from the source constraints" $(VIEWS_FAULTS)/sgu_top_func_readback_slow.log
