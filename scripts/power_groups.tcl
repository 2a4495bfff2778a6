# LIBRARIES, LAYOUT AND PARASITICS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# Read as sign-off reads them in the functional mode, with the tree built. The parasitics are
# read again afterwards, because a load set after them is otherwise timed wrongly.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD_FILE)
report_power

# INSTANCES AND PINS
# Every leaf instance with its power, and every signal pin with its activity and net, so that
# groups can be summed and the cones behind registers followed.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [open $::env(OUT_DIR)/die.txt w]
puts $outline [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($dbu) / $micron} }]
close $outline
set instances [open $::env(OUT_DIR)/instances.tsv w]
set pins [open $::env(OUT_DIR)/pins.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tx0_um\ty0_um\tx1_um\ty1_um"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set place [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($dbu) / $micron} }]
  puts $instances [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]] {*}$place] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lassign [get_property $pin activity] density duty origin
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
      [string map {\\ {}} [get_full_name $net]] $density $duty $origin] \t]
  }
}
close $instances
close $pins

# Top-level ports, for the groups of the cones that end there
set ports [open $::env(OUT_DIR)/ports.tsv w]
puts $ports "port\tdirection\tnet"
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} continue
  puts $ports [join [list [string map {\\ {}} [get_full_name $port]] $direction [string map {\\ {}} [get_full_name $net]]] \t]
}
close $ports
puts "power groups: tables written to $::env(OUT_DIR)"
