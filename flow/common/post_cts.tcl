# CONSTRAINTS AFTER THE TREE
# Port delays count from the registers' mean clock arrival once the tree is built, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SPARE FLOP CLOCKS
source $::env(PROJECT_FLOW)/common/spare_clock.tcl

# SCAN ORDER
if {[info exists ::env(SCAN_CHAINS)]} {
  source $::env(PROJECT_FLOW)/common/scan_reorder.tcl
}

# MACRO CLOCKS
if {[info exists ::detached_clock_pins]} {
  source $::env(PROJECT_FLOW)/common/macro_clock_advance.tcl
}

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
