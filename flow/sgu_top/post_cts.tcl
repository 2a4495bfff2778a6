# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean clock arrival once the tree is built, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SPARE FLOP CLOCKS
source $::env(PROJECT_FLOW)/common/spare_clock.tcl

# SCAN ORDER
source $::env(PROJECT_FLOW)/common/scan_reorder.tcl

# QUEUE SRAM CLOCKS
source $::env(PROJECT_FLOW)/sgu_top/macro_clock_advance.tcl

# PORT REGISTER CLOCKS
source $::env(PROJECT_FLOW)/sgu_top/port_clock_advance.tcl

# CELL SPACING
# In the power-virus IR map the worst spots stood at the tree's large buffers, with repair
# buffers packed beside them, and among the port buffers on the west edge. Those cells keep
# free sites on either side, so that their current spreads over more rail length.
set spaced_clock {}
set spaced_port {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf_|macro_clock_buffer_)} $name]} {
    lappend spaced_clock $name
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    lappend spaced_port $name
  }
}
set_placement_padding -instances [get_cells $spaced_clock] -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
set_placement_padding -instances [get_cells $spaced_port] -left $::env(PORT_BUFFER_PADDING) -right $::env(PORT_BUFFER_PADDING)
utl::info FLW 985 "cell spacing: [llength $spaced_clock] clock buffers, [llength $spaced_port] port buffers"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SUPPLIES
global_connect
source $::env(PROJECT_FLOW)/common/check_supply.tcl
