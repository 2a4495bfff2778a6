# SCAN INPUT DELAY
# A scan input's hold from its port is timed against the port budget's reference register. The
# repair after the tree met 6 ps on the scan inputs at FF in its own timing, and sign-off read
# +0.5 ps at FF and -0.15 ps at TT on one of them (run p06). Each scan input gets one more cell of
# delay ahead of its loads once the layout is routed, so that no other net is placed or routed
# anew, and the changed nets are routed again.
set block [ord::get_db_block]
global_route -start_incremental
set delayed 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    utl::error FLW 1221 "scan input delay: [$port getName] drives nothing"
  }
  insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -load_pins $loads \
    -buffer_name scan_in_delay_$delayed -net_name scan_in_delay_net_$delayed
  incr delayed
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_scan_in.rpt
utl::info FLW 1222 "scan input delay: $delayed scan inputs through $::env(SCAN_IN_DELAY_CELL)"
