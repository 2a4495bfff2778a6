source $::env(PROJECT_FLOW)/common/spare_cells.tcl
source $::env(PROJECT_FLOW)/common/scan_stitch.tcl
global_connect
source $::env(PROJECT_FLOW)/common/check_macros.tcl
source $::env(PROJECT_FLOW)/common/check_supply.tcl
source $::env(PROJECT_FLOW)/common/check_constraints.tcl
