# DESIGN
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCES
# The kit's sheet and cut resistances in ohms, as the sign-off drop analysis takes them.
# The platform gives M8 and M9 none.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# LOADS
# Only the macros draw current here: each master in INSTANCE_POWER (master:watts) at every
# instance. The spine's standard cells are not placed on a floorplan.
set loads [dict create]
foreach pair $::env(INSTANCE_POWER) {
  lassign [split $pair :] master watts
  dict set loads $master $watts
}
set counted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $loads $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $loads $master]
    incr counted
  }
}
if {$counted == 0} {
  puts "Error: no instance of [dict keys $loads]"
  exit 1
}

# SOURCES
# The bump feed points that the floorplan wrote, each a 1.6 um square on M9.
set file [open $::env(BUMPS_FILE) r]
set text [read $file]
close $file
foreach net {VDD VSS} volts {0.7 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  set start [string first "sources.$net = \[" $text]
  set end [string first "\n\]" $text $start]
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $end]]
  if {$start < 0 || [llength $points] == 0} {
    puts "Error: no sources for $net in $::env(BUMPS_FILE)"
    exit 1
  }
  set vsrc [file rootname $::env(DEF_FILE)].$net.vsrc
  set out [open $vsrc w]
  foreach {- x y} $points {
    puts $out "$x, $y, 1.6, $volts"
  }
  close $out

  analyze_power_grid -net $net -vsrc $vsrc -voltage_file [file rootname $::env(DEF_FILE)].$net.voltage.csv
}
