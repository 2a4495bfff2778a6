# LIBRARIES AND DATABASE
# Sign-off times hold at the typical corner too, where the partitions' typical views give their
# outputs another clock-to-output than at FF, so hold is judged at both fast and typical.
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(TYPICAL_LIB_FILES) { read_liberty -corner typical $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW)/sgu_top/layer_rc.tcl

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_spef -corner typical $spef
}

# Port budgets count from the registers' mean clock arrival, so the constraints are read once
# the wires are annotated. No mode is set: scan_en stays free and shift paths are timed too.
proc read_constraints {} {
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
  set_propagated_clock [all_clocks]
}

proc report_slack {title} {
  puts "$title"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
  set ends [sta::endpoint_violation_count min]
  puts "hold violating endpoints: $ends"
}

extract_and_read $::env(ECO_DIR)/eco_before.spef
read_constraints
report_slack "BEFORE ECO"
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 2

# CELLS BEFORE THE ECO
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_masters [$master getName]
  }
}
set fill_masters [lsort -unique $fill_masters]

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# PORT BUFFERS
# Every input port that switches must meet a buffer first. Repair after the tree can take the
# port's buffer away where the port feeds a gate directly (ret_ready into the return port's load
# enable), so one is put back wherever a port net reaches anything but buffers.
global_route -start_incremental
set port_buffer $::env(ECO_PORT_BUFFER)
set port_patch 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  incr port_patch
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name eco_port_$port_patch -net_name eco_port_net_$port_patch
  puts "port buffer: eco_port_$port_patch on [$bterm getName]"
}

# HOLD REPAIR
# repair_timing drops the extracted parasitics of each net that it edits, so every path that it
# buffers looks faster than it is: here it took 2,143 buffers for 79 endpoints. Instead, each
# endpoint under the margin gets a chain of delay cells ahead of its pin, one for every
# ECO_HOLD_CELL_DELAY ps that it lacks, chosen from the extracted timing before any edit, where
# setup at the slow corner leaves room for it.
# Paths from an input port get a margin of their own (ECO_PORT_HOLD_MARGIN): the sign-off timer
# reads them some 5 ps tighter than this session does (its port budget counts from another
# register's clock arrival, its port net has a driver, and its own extraction), 9.0 ps against
# 14.2 ps for req_data[273] into its port register (run t07).
set hold_cell $::env(ECO_HOLD_CELL)
set short_pins {}
set widest [expr {max($::env(ECO_HOLD_MARGIN), $::env(ECO_PORT_HOLD_MARGIN))}]
# Each endpoint counts at the corner where its hold is least.
set hold_ends [dict create]
foreach corner {fast typical} {
  foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $widest] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set hold [get_property $path slack]
    if {![dict exists $hold_ends $name] || $hold < [lindex [dict get $hold_ends $name] 0]} {
      dict set hold_ends $name [list $hold [get_property $path startpoint] $corner]
    }
  }
}
foreach name [lsort [dict keys $hold_ends]] {
  lassign [dict get $hold_ends $name] hold start corner
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold patch: port $name skipped, hold slack $hold"
    continue
  }
  if {[$start is_top_level_port]} {
    set margin $::env(ECO_PORT_HOLD_MARGIN)
  } else {
    set margin $::env(ECO_HOLD_MARGIN)
  }
  if {$hold >= $margin} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $::env(ECO_SETUP_GUARD)} {
    puts "hold patch: $name skipped, hold slack $hold ($corner), setup slack $setup"
    continue
  }
  lappend short_pins $name $hold $margin $corner
}

set patch 0
foreach {name hold margin corner} $short_pins {
  set cells [expr {max(1, int(ceil(($margin - $hold) / $::env(ECO_HOLD_CELL_DELAY))))}]
  for {set cell 0} {$cell < $cells} {incr cell} {
    incr patch
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] \
      -buffer_name eco_hold_$patch -net_name eco_hold_net_$patch
  }
  puts "hold patch: $cells cells ahead of $name, hold slack $hold ($corner)"
}

# PLACEMENT
# Only new and resized cells may move, so the rest of the routing stays valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "cells added or resized: [llength $changed]"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend touched [$net getName]
  }
}
set touched [lsort -unique $touched]
puts "nets rerouted: [llength $touched]"
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_placement

# RESULT
extract_and_read $::env(ECO_DIR)/eco_after.spef
read_constraints
report_slack "AFTER ECO"
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 2
report_checks -path_delay min -corner typical -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 2

write_db $::env(ECO_DIR)/5_route.odb
write_sdc $::env(ECO_DIR)/5_route.sdc
