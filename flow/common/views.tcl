# NETLISTS
# The full netlist keeps taps, fill and decap for LVS and physical checks. The logical one leaves
# them out, since they have no pins to time or simulate.
if {$::env(VIEW) eq "netlist"} {
  read_db $::env(ODB_FILE)
  write_verilog $::env(PHYSICAL_NETLIST_FILE)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)
  exit
}

# MODE CONSTRAINTS
# The port budgets are measured from the mean clock arrival at the registers, which the
# constraints find on the final layout. Both corners are loaded, so the reference register is the
# one nearest the mean at both, and the written file holds that register and plain numbers.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(SDC_FILE)

# The writer names the slow corner's library in set_driving_cell, which a session of the fast
# corner alone does not have. The name is dropped, so that the cell is found in either corner.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $sdc_text {\1} sdc_text
set channel [open $::env(SDC_FILE) w]
puts -nonewline $channel $sdc_text
close $channel

# Slack and constraint gaps as the source constraints leave them, for the read-back to match.
# Timing is updated first, so the library warnings of the first update stay out of the report.
set slack_file [open $::env(SLACK_FILE) w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $slack_file "$corner $side [format %.2f [worst_slack -$side -scene $corner]]"
  }
}
close $slack_file
check_setup -verbose > $::env(GAPS_FILE)
