# SOURCED FILES
set failures {}
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $sdc_text]} {
  lappend failures "$::env(SDC_FILE) sources another file"
}

# HAND-OFF VIEWS OF ONE CORNER
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)

# SLACK
# The written SDC, on the hand-off netlist and parasitics, must give the slack that the source
# constraints gave on the layout. Every failure is listed before the script stops.
set corner $::env(CORNER)
set expected [open $::env(SLACK_FILE)]
while {[gets $expected line] >= 0} {
  lassign $line slack_corner side slack
  if {$slack_corner ne $corner} {
    continue
  }
  set read_back [format %.2f [worst_slack -$side]]
  puts "sdc read-back: $corner $side slack $read_back ps (source constraints $slack ps)"
  if {abs($read_back - $slack) > 0.011} {
    lappend failures "$corner $side slack differs from the source constraints"
  }
}
close $expected

# CONSTRAINT GAPS
# Timing is updated above, so the library warnings of the first update stay out of this report.
set gaps_file [file join $::env(WORK_DIR) [file tail $::env(GAPS_FILE)].$corner]
check_setup -verbose > $gaps_file
foreach file [list $::env(GAPS_FILE) $gaps_file] {
  set channel [open $file]
  lappend gaps [string trim [read $channel]]
  close $channel
}
if {[lindex $gaps 0] ne [lindex $gaps 1]} {
  puts [lindex $gaps 1]
  lappend failures "check_setup differs from the source constraints (see $gaps_file)"
}

foreach failure $failures {
  puts "FAIL  sdc read-back: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "sdc read-back: $corner passed"
