export DESIGN_NAME = sgu_partition
export DESIGN_NICKNAME = sgu_partition
export PLATFORM = asap7
export PROJECT_FLOW ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_FLOW = $(PROJECT_FLOW)/sgu_partition

# NETLIST AND CONSTRAINTS
# flow/flow.mk synthesizes and writes 1_2_yosys.v and 1_2_yosys.sdc (both SDC files of the
# level) before the stock flow starts. The constraint checks read the SDC in each mode.
export SDC_FILE = $(FLOW_SDC)
export SDC_MODES = layout func shift

# LIBRARIES
# Slow and fast corners, each with the three flavours. The bank SRAM has one view for both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline from the first synthesis of the partition at BANK_QUEUE_DEPTH 4 and the
# specification's 56%, counted as placed cells, taps and macros over the core:
#   synthesized standard cells                        2,695 um2 (16,602 cells)
#   scan swap, 4,506 flops from DFFHQNx1 to SDFHx1     +328 um2
#   taps, port buffers and placement repair            +351 um2 (as measured at depth 8)
#   placed standard cells                             3,374 um2
#   eight SRAMs, 8.36 x 42.0 um each                  2,809 um2
#   core at 56%: 6,183 / 0.56                        11,041 um2
# At the plan's 140 : 85 the core is 134.892 x 81.81 um (2,498 sites by 303 rows, 11,036 um2).
# The die adds 1.08 um at every edge for the pins: 137.052 x 83.97 um.
export DIE_AREA = 0 0 137.052 83.97
export CORE_AREA = 1.08 1.08 135.972 82.89
export POST_FLOORPLAN_TCL = $(LEVEL_FLOW)/floorplan.tcl

# MACROS
# The SRAMs stand in pairs whose pin edges face a routing channel. Rows are cut across the
# whole channel, so no short row without a tap is left there.
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW)/common/check_macros.tcl
export SRAM_CHANNEL = 6.48
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 3.24 2.16

# POWER GRID AND PINS
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl
# M5 straps every 2.7 um halve the rail length between via stacks. At 5.4 um the drop stood at
# 0.28% of the partition's 0.4% share, in spots at the SRAM clock buffers and the slot ports.
export CORE_M5_PITCH = 2.7
export POST_PDN_TCL = $(LEVEL_FLOW)/pins.tcl

# PLACEMENT
# The logic fills the strip below the SRAM row, where M2 and M4 carried up to 80% of their
# tracks across the whole width, and the placer's routing estimate ended with its most crowded
# 1% of gcells at 1.02 times its target. At 0.58, with routes looked at from an earlier overflow
# and a target of 0.9, the global route has no overflow (runs t10).
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_check_overflow 0.6 -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/global_place.tcl

# SPARE CELLS
# Islands of spares are added after global placement, ahead of the scan chains, to the plan of
# the specification's floorplan section.
export SPARE_CELLS = SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 NAND2x2_ASAP7_75t_L 1 NOR2x2_ASAP7_75t_L 1 \
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 17
export SPARE_MIN_CELLS = 100
export SPARE_CLEARANCE = 2
export SPARE_MAX_DISTANCE = 20
export SPARE_EXTRA_ISLANDS = 40
export SPARE_CLOCK_PORT = clk
export SPARE_CLOCK_AFTER_TREE = 1
export SPARE_CLOCK_PS_PER_UM = 0.3
export POST_DETAIL_PLACE_TCL = $(LEVEL_FLOW)/detail_place.tcl
export SCAN_CHAINS = clk 0 10
export SCAN_MAX_LENGTH = 1000

# CLOCK TREE
# The SRAM clock pins leave the tree while it is built. Each is then fed by a buffer of its own
# from the tree net that brings it nearest 60 ps ahead of the registers' mean arrival at the
# fast corner, so that the SRAMs' 50 ps input hold needs no delay cells. MACRO_CLOCK_DELAY is
# the first guess of that buffer's delay with its wire, and the log gives each SRAM's advance.
# Timing is repaired after the tree by the hook, once the SDC is read again with the tree built,
# so port budgets count from the registers' mean clock arrival. Hold keeps 6 ps in hand for flat
# timing across the hierarchy.
# The tree takes LVT buffers, like the flops. The builder's own pick was RVT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_FLOW)/common/macro_clock_detach.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/common/post_cts.tcl
export MACRO_CLOCK_CELLS = fakeram7_*
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_PORT = clk
export MACRO_CLOCK_ADVANCE = 60
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_DELAY = 40
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/common/scan_in_delay.tcl
export SCAN_IN_DELAY_CELL = BUFx2_ASAP7_75t_R
