source $::env(PROJECT_FLOW)/sgu_top/pins.tcl
source $::env(PROJECT_FLOW)/sgu_top/bumps.tcl
source $::env(PROJECT_FLOW)/common/check_supply.tcl
