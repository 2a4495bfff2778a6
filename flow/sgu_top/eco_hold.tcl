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

# SETUP REPAIR
# Cells on paths short of their target at the slow corner (ECO_SETUP_PORT_TARGET from an input
# port, ECO_SETUP_TARGET from a register) move to a faster threshold voltage of the same
# footprint, RVT to LVT and then LVT to SLVT. The kit draws each such pair with the
# same pin shapes, so no cell moves and no wire changes. Each round takes the slowest stage of
# every short path that can still move and times the result on the extracted parasitics.
# Flip-flops and the clock tree keep their cells.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|TIE|TAP|FILL|DECAP)} $name] || [regexp {^clkbuf_} [$inst getName]]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[dict get {R L L SL} $vt]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set setup_swaps 0
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
  set widest [expr {max($::env(ECO_SETUP_TARGET), $::env(ECO_SETUP_PORT_TARGET))}]
  set short {}
  foreach path_end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $widest] {
    set from_port [[get_property $path_end startpoint] is_top_level_port]
    set target [expr {$from_port ? $::env(ECO_SETUP_PORT_TARGET) : $::env(ECO_SETUP_TARGET)}]
    if {[get_property $path_end slack] < $target} {
      lappend short $path_end
    }
  }
  set picks [dict create]
  foreach path_end $short {
    set slowest ""
    set slowest_delay -1
    set previous_time ""
    foreach point [$path_end points] {
      set pin [$point pin]
      set time [$point arrival]
      if {$previous_time ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[faster_master $inst] ne "" && $time - $previous_time > $slowest_delay} {
          set slowest $inst
          set slowest_delay [expr {$time - $previous_time}]
        }
      }
      set previous_time $time
    }
    if {$slowest ne ""} {
      dict set picks [$slowest getName] $slowest
    }
  }
  puts "setup round $round: [llength $short] endpoints under their target, [dict size $picks] cells to swap"
  if {[dict size $picks] == 0} {
    break
  }
  dict for {name inst} $picks {
    set from [[$inst getMaster] getName]
    set to [[faster_master $inst] getName]
    replace_cell [get_cells $name] $to
    incr setup_swaps
    puts "setup swap: $name $from to $to"
  }
}
puts "setup swaps: $setup_swaps"
report_slack "AFTER SETUP SWAPS"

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
# Each endpoint is held to a margin at each corner, since this session's extraction reads hold
# looser than sign-off's: by up to 4.9 ps at FF and 6.0 ps at TT on paths between registers and
# scan paths, and up to 6.0 and 8.1 ps on paths from input ports (run h01).
set hold_cell $::env(ECO_HOLD_CELL)
set short_pins {}
set margins [dict create \
  fast [list $::env(ECO_HOLD_MARGIN) $::env(ECO_PORT_HOLD_MARGIN)] \
  typical [list $::env(ECO_TYPICAL_HOLD_MARGIN) $::env(ECO_TYPICAL_PORT_HOLD_MARGIN)]]
set hold_ends [dict create]
foreach corner {fast typical} {
  set widest [tcl::mathfunc::max {*}[dict get $margins $corner]]
  foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $widest] {
    set name [get_full_name [get_property $path endpoint]]
    dict set hold_ends $name $corner [list [get_property $path slack] [get_property $path startpoint]]
  }
}

# Each endpoint counts at the corner where it lacks most.
foreach name [lsort [dict keys $hold_ends]] {
  set need ""
  dict for {corner found} [dict get $hold_ends $name] {
    lassign $found hold start
    lassign [dict get $margins $corner] register_margin port_margin
    set margin [expr {[$start is_top_level_port] ? $port_margin : $register_margin}]
    if {$need eq "" || $margin - $hold > [lindex $need 0]} {
      set need [list [expr {$margin - $hold}] $hold $corner]
    }
  }
  lassign $need lack hold corner
  if {$lack <= 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "hold patch: port $name skipped, hold slack $hold"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $::env(ECO_SETUP_GUARD)} {
    puts "hold patch: $name skipped, hold slack $hold ($corner), setup slack $setup"
    continue
  }
  lappend short_pins $name $hold $lack $corner
}

set patch 0
foreach {name hold lack corner} $short_pins {
  set cells [expr {max(1, int(ceil($lack / $::env(ECO_HOLD_CELL_DELAY))))}]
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

# TAPS
# Rows keep no taps under the blockages in front of the partitions' pin rows (tapcell.tcl), so
# the fill that later stands in those rows would lie farther than the kit's 30 um from a tap.
# Now that no cell is placed or moved any more, each row gets a tap wherever a point of it lies
# farther than ECO_TAP_DISTANCE from the nearest one, on the first free site there.
# The placement blockages have done their work once the ECO's cells stand; they become soft, so
# that the placement check accepts taps under the strips.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
set tap_master [[ord::get_db] findMaster $::env(ECO_TAP_CELL)]
set tap_width [$tap_master getWidth]
set reach [expr {round($::env(ECO_TAP_DISTANCE) * [$block getDbUnitsPerMicron])}]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [string match TAPCELL* [[$inst getMaster] getName]]]
}
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set cells [expr {[dict exists $row_cells [$box yMin]] ? [dict get $row_cells [$box yMin]] : {}}]
  set cells [lmap cell $cells {if {[lindex $cell 1] <= [$box xMin] || [lindex $cell 0] >= [$box xMax]} continue; set cell}]
  set taps [lsort -integer [lmap cell $cells {if {![lindex $cell 2]} continue; expr {([lindex $cell 0] + [lindex $cell 1]) / 2}}]]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    set near ""
    foreach tap $taps {
      if {abs($tap - $x) <= $reach} { set near $tap; break }
    }
    if {$near ne ""} {
      set x [expr {$near + $reach + $site}]
      continue
    }
    # the first free site at or after x that takes a tap
    set spot [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set placed 0
    while {$spot + $tap_width <= [$box xMax]} {
      set free 1
      foreach cell $cells {
        if {[lindex $cell 0] < $spot + $tap_width && $spot < [lindex $cell 1]} { set free 0; break }
      }
      if {$free} {
        incr taps_added
        set tap [odb::dbInst_create $block $tap_master eco_tap_$taps_added]
        $tap setOrient [$row getOrient]
        $tap setLocation $spot [$box yMin]
        $tap setPlacementStatus FIRM
        lappend cells [list $spot [expr {$spot + $tap_width}] 1]
        lappend taps [expr {$spot + $tap_width / 2}]
        set placed 1
        break
      }
      incr spot $site
    }
    if {!$placed} {
      utl::error FLW 1021 "taps: no free site for a tap in row [$row getName] from x [expr {$x / 1000.0}] um"
    }
  }
}
puts "taps added: $taps_added"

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
