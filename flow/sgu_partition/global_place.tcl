source $::env(PROJECT_FLOW)/common/scan_stitch.tcl
global_connect
source $::env(PROJECT_FLOW)/common/check_macros.tcl
set supply_pins_only 1
source $::env(PROJECT_FLOW)/common/check_supply.tcl
source $::env(PROJECT_FLOW)/common/check_constraints.tcl
