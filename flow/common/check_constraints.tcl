# CONSTRAINTS
# Each mode's constraints are read again in a session of their own, since the flow's own copy
# has dropped whatever matched nothing. A query that finds nothing, an unconstrained endpoint
# or an unclocked register fails the flow.
set snapshot $::env(OBJECTS_DIR)/constraint_check.odb
write_db $snapshot
set modes {layout func shift}
if {[info exists ::env(SDC_MODES)]} {
  set modes $::env(SDC_MODES)
}
foreach mode $modes {
  set log $::env(LOG_DIR)/constraint_check_$mode.log
  set command [list env SIGNOFF_MODE=$mode CHECK_ODB=$snapshot $::env(OPENROAD_EXE) -exit -no_splash \
    $::env(PROJECT_FLOW)/common/sdc_check.tcl]
  if {[catch {exec {*}$command > $log 2>@1}]} {
    puts [exec tail -n 15 $log]
    utl::error FLW 941 "constraints fail in mode $mode, see $log"
  }
  utl::info FLW 942 "constraints in mode $mode: every query matches, every endpoint is constrained"
}
file delete $snapshot
