# LIBRARIES AND NETLISTS
# One corner a session. The level's netlist comes first, then its blocks'. The blocks' own
# timing views must not be among the libraries, or they would stand in for the netlists.
set corner $::env(CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LEVEL)

# A cell that no library holds would be linked as an empty box and leave its paths untimed.
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet -of_objects $cell] eq ""} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  puts "FAIL: $unlinked instances have no library cell"
  exit 1
}

# PARASITICS
# BLOCK_SPEFS holds pairs of block and SPEF, and every instance of the block gets its copy.
proc read_parasitics {} {
  read_spef $::env(SPEF)
  set ::block_copies {}
  foreach {block spef} [expr {[info exists ::env(BLOCK_SPEFS)] ? $::env(BLOCK_SPEFS) : {}}] {
    foreach cell [get_cells -filter "ref_name == $block" *] {
      read_spef -path [get_full_name $cell] $spef
      lappend ::block_copies [get_full_name $cell]
    }
  }
}
read_parasitics

# CONSTRAINTS
# The constraints are read as sign-off reads them, with the mode set and the tree built. The
# parasitics are read again afterwards, because a load set after them is otherwise timed wrongly.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# Fault cases edit the linked netlist here.
if {[info exists ::env(NETLIST_EDITS)]} {
  foreach edit $::env(NETLIST_EDITS) {
    source $edit
  }
}

if {[info exists ::load_only]} {
  return
}

set failures {}
set level $::env(LEVEL)
set expected_copies [expr {[info exists ::env(BLOCK_COPIES)] ? $::env(BLOCK_COPIES) : 0}]
if {[llength $::block_copies] != $expected_copies} {
  lappend failures "[llength $::block_copies] block copies annotated, expected $expected_copies"
}

# ANNOTATION
# A driver whose net has no load has nothing to annotate, so it is listed apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend failures "unparsed annotation line: $line"
    continue
  }
  set net [get_nets -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} {
    incr dangling
  } else {
    incr unannotated
    puts "unannotated: $name"
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
  lappend failures "no annotation summary"
}
if {$unannotated > 0} {
  lappend failures "$unannotated nets unannotated"
}

# SLACK
proc slack {kind} {
  with_output_to_variable text { report_worst_slack -$kind -digits 2 }
  if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> value]} {
    return ""
  }
  return $value
}
set hold_wns [slack min]
if {$hold_wns eq ""} {
  lappend failures "no hold paths"
} elseif {$hold_wns < 0} {
  lappend failures "hold WNS $hold_wns ps"
}
set setup "setup not judged at this corner"
if {$corner eq "slow"} {
  set setup_wns [slack max]
  with_output_to_variable text { report_tns -digits 2 }
  regexp {tns \w+ (-?[0-9.]+)} $text -> setup_tns
  if {$setup_wns eq "" || ![info exists setup_tns]} {
    lappend failures "no setup paths"
  } elseif {$setup_wns < 0} {
    lappend failures "setup WNS $setup_wns ps, TNS $setup_tns ps"
  }
  set setup "setup WNS $setup_wns ps, TNS $setup_tns ps"
}

# WORST PATHS
set delays [expr {$corner eq "slow" ? {max min} : {min}}]
foreach delay $delays {
  puts "\nWORST PATHS ($delay)"
  report_checks -path_delay $delay -group_path_count 10 -format end
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
}

# BOUNDARY PATHS
# Paths through a block's pins, or, at a level without blocks, through its own ports.
set boundary {}
foreach cell $::block_copies {
  set boundary [concat $boundary [get_pins $cell/*]]
}
foreach delay $delays {
  puts "\nWORST BOUNDARY PATHS ($delay)"
  if {[llength $boundary] > 0} {
    report_checks -path_delay $delay -through $boundary -group_path_count 10 -format end
    report_checks -path_delay $delay -through $boundary -fields {slew cap fanout} -digits 1
  } else {
    set inputs [all_inputs -no_clocks]
    report_checks -path_delay $delay -from $inputs -group_path_count 5 -format end
    report_checks -path_delay $delay -to [all_outputs] -group_path_count 5 -format end
    report_checks -path_delay $delay -from $inputs -fields {slew cap fanout} -digits 1
  }
}

# RESULT
puts "\nflat timing $level $::env(MODE) $corner: $setup, hold WNS $hold_wns ps,\
  [llength $::block_copies] block copies, $unannotated nets unannotated, $dangling drivers without load"
if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS"
