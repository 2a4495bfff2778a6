source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# QUERIES
# Each pattern of a query is tried alone, so one dead pattern beside a live one is found too.
set ::misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args && "-filter" ni $args && [llength $args]} {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
          lappend ::misses "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}

read_sdc $::env(FLOW_SDC)

foreach miss $::misses {
  puts "matches nothing: $miss"
}

# ENDPOINTS
# Timing is brought up first, so that library notes of the first update stay out of the report.
report_worst_slack -max
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
puts $report

if {[llength $::misses] || [string trim $report] ne ""} {
  puts "CONSTRAINT CHECK FAIL: [llength $::misses] queries match nothing"
  exit 1
}
puts "CONSTRAINT CHECK PASS"
