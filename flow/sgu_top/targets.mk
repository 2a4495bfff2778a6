sgu_top_TOP = sgu_top
sgu_top_RTL ?= $(PROJECT_ROOT)/rtl/sgu_pkg.sv $(PROJECT_ROOT)/rtl/sgu_top.sv
sgu_top_RTL_DIRS ?= $(PROJECT_ROOT)/rtl
sgu_top_SDC = $(PROJECT_ROOT)/constraints/sgu_top.sdc \
  $(PROJECT_ROOT)/constraints/sgu_top.scan.sdc
sgu_top_MACROS = fakeram7_64x256
sgu_top_CLOCKS = clk pclk
sgu_top_SCAN_OUTPUTS = scan_out
sgu_top_TEST_HOLD = scan_en:0 test_mode:0

# PARTITION VIEWS
# The partition is a black box at the top, known by its LEF and Liberty. Until its layout
# writes them, a placeholder of the planned outline stands in, with the pins of its netlist:
#   make place-sgu_top SGU_PARTITION_VIEWS=layout
SGU_PARTITION_VIEWS ?= placeholder
sgu_top_PLACEHOLDER = $(BUILD_ROOT)/sgu_top/placeholder
ifeq ($(SGU_PARTITION_VIEWS),layout)
sgu_top_PARTITION_LEF = $(sgu_partition_RESULTS)/sgu_partition.lef
sgu_top_PARTITION_SLOW_LIB = $(sgu_partition_RESULTS)/sgu_partition_slow.lib
sgu_top_PARTITION_FAST_LIB = $(sgu_partition_RESULTS)/sgu_partition_fast.lib
else
sgu_top_PARTITION_LEF = $(sgu_top_PLACEHOLDER)/sgu_partition.lef
sgu_top_PARTITION_SLOW_LIB = $(sgu_top_PLACEHOLDER)/sgu_partition.lib
sgu_top_PARTITION_FAST_LIB = $(sgu_top_PLACEHOLDER)/sgu_partition.lib
endif

# The placeholder takes the outline from the partition's own settings.
sgu_top_PARTITION_OUTLINE = $(shell sed -n 's/^export DIE_AREA *= *//p' $(FLOW_DIR)/sgu_partition/config.mk)

$(sgu_top_PLACEHOLDER)/sgu_partition.lef $(sgu_top_PLACEHOLDER)/sgu_partition.lib &: \
    $(FLOW_DIR)/sgu_top/partition_placeholder.py $(FLOW_DIR)/sgu_partition/config.mk \
    $(sgu_partition_WORK)/synth/sgu_partition.v
	mkdir -p $(sgu_top_PLACEHOLDER)
	$(PYTHON) $(FLOW_DIR)/sgu_top/partition_placeholder.py --verilog $(sgu_partition_WORK)/synth/sgu_partition.v \
	  --width $(word 3,$(sgu_top_PARTITION_OUTLINE)) --height $(word 4,$(sgu_top_PARTITION_OUTLINE)) \
	  --lef $(sgu_top_PLACEHOLDER)/sgu_partition.lef --lib $(sgu_top_PLACEHOLDER)/sgu_partition.lib

$(eval $(call level_rules,sgu_top))

# The partition's views join the SRAM's in synthesis, pictures and the layout flow.
sgu_top_SRAM_LIBS += $(sgu_top_PARTITION_SLOW_LIB)
sgu_top_SRAM_LEFS += $(sgu_top_PARTITION_LEF)
sgu_top_ORFS += PARTITION_LEF=$(sgu_top_PARTITION_LEF) \
  PARTITION_SLOW_LIB=$(sgu_top_PARTITION_SLOW_LIB) PARTITION_FAST_LIB=$(sgu_top_PARTITION_FAST_LIB)
$(sgu_top_WORK)/synth/sgu_top.v: $(sgu_top_PARTITION_LEF) $(sgu_top_PARTITION_SLOW_LIB)

# The top's placement runs through detailed placement.
place-sgu_top: dplace-sgu_top
