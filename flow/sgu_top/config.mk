export DESIGN_NAME = sgu_top
export DESIGN_NICKNAME = sgu_top
export PLATFORM = asap7
export PROJECT_FLOW ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_FLOW = $(PROJECT_FLOW)/sgu_top

# NETLIST AND CONSTRAINTS
# flow/flow.mk synthesizes with the partition as a black box and writes 1_2_yosys.v and
# 1_2_yosys.sdc (both SDC files of the level) before the stock flow starts.
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
# The partition's views come from flow/sgu_top/targets.mk: its own abstract, or the placeholder
# before the partition is laid out. The queue SRAM has one view for both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# The partition's layout comes from its own run. The queue SRAM has none in the kit.
export ADDITIONAL_GDS = $(PARTITION_GDS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_FAST_LIB)

# FLOORPLAN
# The die follows from the partition's outline: two partitions and the vertical channel across,
# two partitions and the spine band up. The band's height comes from the cut count below, so
# outline.tcl sets DIE_AREA and CORE_AREA before the floorplan is made.
export PRE_FLOORPLAN_TCL = $(LEVEL_FLOW)/pre_floorplan.tcl
export SPINE_CUT_NETS = 2000
export SPINE_TRACK_SHARE = 0.5
export SPINE_CHANNEL = 10
export POST_FLOORPLAN_TCL = $(LEVEL_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 0

# MACROS
# Partitions at the corners. The queue SRAMs stand in one row across the band as three pairs,
# one for each slice of the queue entry, each pair's pin edges facing a channel of
# SRAM_PAIR_CHANNEL (macro_place.tcl). With all three pairs, the back-to-back gaps and
# SRAM_EDGE at each end, the row fills the die's width. No cells stand in the first 6.48 um in
# front of each pin window, nor in a strip of PIN_STRIP in front of each partition's pins.
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW)/common/check_macros.tcl
export SRAM_PAIR_CHANNEL = 24.3
export SRAM_EDGE = 2.7
export SRAM_ROW_OFFSET = 6.48
export PIN_STRIP = 6.48
export PIN_KEEPOUT_WIDTH = 6.48
export PIN_KEEPOUT_HEIGHT = 30
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.16 1.08
export POST_TAPCELL_TCL = $(LEVEL_FLOW)/tapcell.tcl

# POWER GRID, PINS AND BUMPS
# Each M5 strap takes M3 and M4 tracks at every rail for its via stacks, which showed as
# columns of overflowed gcells in the band, so the band keeps its 5.4 um M5 pitch. The band's
# M6 straps are 0.16 um wide, so that they take fewer of the M6 tracks beside the SRAM row
# (pdn.tcl).
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl
export CORE_M5_PITCH = 5.4
export POST_PDN_TCL = $(LEVEL_FLOW)/post_pdn.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 20
export BUMPS_FILE = $(WORK_HOME)/bumps.toml
export PRE_FINAL_REPORT_TCL = $(LEVEL_FLOW)/layer_rc.tcl

# PLACEMENT
# The band is far from full. A low density spreads the head buffer and issue logic at the
# centre, where the first global route overflowed most (101 gcell edges at 0.55, 57 at 0.45).
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# With the stock settings the placer's routing estimate ended with its most crowded 1% of
# gcells at 1.2 to 1.3 times its target, since the spreading had met its density goal before
# the cells in crowded gcells had been swollen enough. Routes are looked at from an earlier
# overflow, against a target of 0.85, and cells swell more steeply with crowding.
export GLOBAL_PLACEMENT_ARGS = -routability_check_overflow 0.6 -routability_target_rc_metric 0.85 \
  -routability_inflation_ratio_coef 4
export POST_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/global_place.tcl

# SPARE CELLS
# Islands of spares are added after global placement, ahead of the scan chains, to the plan of
# the specification's floorplan section. The placer never saw them, so they keep out of the
# gcells where Release 1.4's global route overflowed (run t12), widened by the clearance.
export SPARE_CELLS = SDFHx1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 NAND2x2_ASAP7_75t_L 1 NOR2x2_ASAP7_75t_L 1 \
  AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 AO22x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 18
export SPARE_MIN_CELLS = 100
export SPARE_CLEARANCE = 2
export SPARE_MAX_DISTANCE = 20
export SPARE_EXTRA_ISLANDS = 40
export SPARE_CLOCK_PORT = clk
export SPARE_CLOCK_AFTER_TREE = 0
export SPARE_KEEPOUT = 167.01 96.33 168.15 96.90 151.05 127.11 151.62 129.96 129.39 128.25 129.96 131.67 \
  153.90 134.52 154.47 135.09
export REVISION_TIES = 1

export SCAN_CHAINS = clk 40 20 pclk 60 1
export SCAN_MAX_LENGTH = 1000
export SCAN_EXCLUDE = u_core_reset.* u_apb_reset.* *_sync.*

# CLOCK TREE
# The tree is built of LVT buffers, like the flops. Unbounded, the tree builder spent 131 ps of
# skew on setup, and every scan hop between far leaves then needed hold cells: 50 ps bounds it.
# The partitions stay on the register tree, which starts their clock pins early by their own
# insertion delay (from their timing views).
# The queue SRAM clock pins leave the tree while it is built. Each then gets a buffer of its own,
# fed from the tree net that brings it nearest 60 ps ahead of the registers' mean arrival at the
# fast corner, so that the SRAMs' 50 ps input hold needs no delay cells on some 1,600 inputs.
# Timing is repaired after the tree, once the SDC is read again with the tree built, so port
# budgets count from the registers' mean clock arrival.
# The tree builder gives every level above the leaves a double-spaced rule where blocks cover
# much of the core; 11 of the 20 gcell edges that a first global route left overflowed in the
# spine carried those nets (run h01, trial 6), so only the root nets keep it (trial 8).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only $(PNR_CTS_SKEW_OPTION) 50 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_FLOW)/common/macro_clock_detach.tcl
export POST_CTS_TCL = $(LEVEL_FLOW)/post_cts.tcl
export MACRO_CLOCK_CELLS = fakeram7_*
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_PORT = clk
export MACRO_CLOCK_ADVANCE = 60
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_DELAY = 40
# The 818 registers that take the request port's inputs hang behind its clock gate, which the
# tree builder balanced to the registers' mean. Input hold pairs the reference register's early
# clock with the capture register's late one, with no common path credited between them, so
# the gate is fed one level higher (port_clock_advance.tcl): about 14 ps ahead at SS, 6 at FF.
# Further ahead, the registers that they feed take the hold cells instead (run h01).
export PORT_CLOCK_PORTS = req_* ret_ready
export PORT_CLOCK_ADVANCE = 15
export PORT_CLOCK_LEVELS = 3
export PORT_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PORT_CLOCK_SKEW_LIMIT = 40
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 6
export CLOCK_BUFFER_PADDING = 10
export PORT_BUFFER_PADDING = 4

# ROUTING
# Top signals up to M7. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair after global routing once rerouted the die from scratch, when the incremental route
# found it crowded, and that route overflowed at the band's centre. Setup and hold are repaired
# after the tree instead. Hold repair on global-route parasitics alone added 5,958 buffers for
# misses that extraction after routing did not show (15 endpoints, worst -5 ps).
export SKIP_INCREMENTAL_REPAIR = 1

# Supply straps at the SRAM edges, added after the global route and before the detailed route
# (sram_edges.tcl): rows beside an SRAM get a strap of each net within EDGE_STRAP_REACH of their
# end, half the M5 pitch, and straps that stop under an SRAM reach the M6 strap over its edge.
# Any change to the grid before placement also moves the placement, since the placer's routing
# estimate counts the grid's shapes, and gave global routes of 2 to 4 overflowed gcell edges
# (runs t11); the global route of this placement ends at 0 without the straps, and the
# detailed router routes around them.
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_FLOW)/sram_edges.tcl
export EDGE_STRAP_REACH = 2.7

# One delay cell on each scan input after the detailed route (scan_in_delay.tcl), as in the
# partition
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/common/scan_in_delay.tcl
export SCAN_IN_DELAY_CELL = BUFx2_ASAP7_75t_R
export SRAM_EDGE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
