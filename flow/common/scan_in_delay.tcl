# SCAN INPUT DELAY
# A scan input's hold from its port is timed against the port budget's reference register, and
# the flow's repair meets it with a few ps that other timings do not keep: the partition's repair
# after the tree met 6 ps on its scan inputs at FF, and sign-off read -0.15 ps at TT on one of
# them (run p06); the top's sign-off met +8.4 ps at SS, and flat timing of both levels read
# -2.36 ps at SS from scan_in[54] into its first register (run t13). Each scan input gets one
# more cell of delay ahead of its loads once the layout is routed, so that no other net is placed
# or routed anew, and the changed nets are routed again. Shift runs at the scan clock, so the
# cell costs no setup that matters. A scan input whose chain starts inside a hardened partition,
# behind buffers alone, is left as it is: the partition delays its own scan inputs, and at the
# top the functional mode times the partition's scan input against the clock, where the cell
# took 12 ps of setup (flow timing at SS, the worst path of the top).

# The pins at the end of a net's tree of buffers and inverters
proc scan_in_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[scan_in_ends [$output getNet]]
        }
      }
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

set block [ord::get_db_block]
global_route -start_incremental
set delayed 0
set skipped 0
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]] || [$port getNet] eq "NULL"} continue
  set ends [scan_in_ends [$port getNet]]
  if {[llength $ends] && [llength [lmap iterm $ends {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }]] == 0} {
    incr skipped
    continue
  }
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
utl::info FLW 1222 "scan input delay: $delayed scan inputs through $::env(SCAN_IN_DELAY_CELL), $skipped into a partition left as they are"
