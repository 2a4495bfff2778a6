# PORT HOLD REFERENCES
# Port budgets count from the register nearest the mean clock arrival. Sign-off times one
# corner a session and picks that register for each corner, while this session holds several
# corners and picks one for all, so the repair met port hold against a register that sign-off
# did not use (run p06: +0.5 ps at FF, 0.0 ps at TT). Hold to and from the ports is therefore
# also checked against the PORT_HOLD_REFERENCES registers nearest each corner's mean, and the
# repair meets the worst of them.
set references {}
dict for {corner pins} [::clock_arrival::sinks $::env(PORT_HOLD_CLOCK)] {
  set mean [::clock_arrival::mean $pins]
  set ranked [lsort -real -index 0 [lmap {pin time} $pins {list [expr {abs($time - $mean)}] $pin}]]
  foreach entry [lrange $ranked 0 [expr {$::env(PORT_HOLD_REFERENCES) - 1}]] {
    lappend references [lindex $entry 1]
  }
}
set references [lsort -unique $references]
if {![llength $references]} {
  utl::error FLW 990 "port hold references: no register of $::env(PORT_HOLD_CLOCK) has a clock arrival"
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach pin $references {
  set_input_delay -clock $::env(PORT_HOLD_CLOCK) -reference_pin $pin -min 0 -add_delay $inputs
  set_output_delay -clock $::env(PORT_HOLD_CLOCK) -reference_pin $pin -min 0 -add_delay $outputs
}
utl::info FLW 991 "port hold references: [llength $references] registers, such as [get_full_name [lindex $references 0]]"
