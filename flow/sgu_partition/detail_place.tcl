global_connect
source $::env(PROJECT_FLOW)/common/check_macros.tcl
source $::env(PROJECT_FLOW)/common/check_supply.tcl
