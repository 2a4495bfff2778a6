set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set partition [lindex [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] eq "sgu_partition"} {set inst} else continue}] 0]
set partition_width [[$partition getMaster] getWidth]
set partition_height [[$partition getMaster] getHeight]

# SIDES
# Request, return, clock and reset face the register file on the west edge. APB and test go
# south. The south edge is covered by the two lower partitions but for the vertical channel,
# so those pins stand at the channel's foot and their wires climb it to the band.
set south {}
set west {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {[regexp {^(apb_|scan_|pclk$|presetn$|test_mode$)} $name]} {
    lappend south $name
  } else {
    lappend west $name
  }
}

# SOUTH PIN ORDER
# Chains of the western partitions on the channel's west side, of the eastern ones on its east
# side, the top's own chains, controls and APB between.
proc chain_pins {first count} {
  set names {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set order [concat [chain_pins 20 10] [chain_pins 0 10] [chain_pins 40 10]]
foreach name [lsort -dictionary $south] {
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    lappend order $name
  }
}
set order [concat $order [chain_pins 60 1] [chain_pins 50 10] [chain_pins 10 10] [chain_pins 30 10]]
if {[lsort $order] ne [lsort $south]} {
  utl::error FLW 991 "pin placement: the south order does not cover the APB and test ports"
}

# SOUTH TRACKS
# Vertical layers M3, M5 and M7 in the channel, every second track, clear of the supply
# straps by two tracks.
set channel_left [expr {[$die xMin] + $partition_width + $dbu * 3 / 10}]
set channel_right [expr {[$die xMax] - $partition_width - $dbu * 3 / 10}]
set slots {}
foreach layer_name {M3 M5 M7} {
  set layer [$tech findLayer $layer_name]
  set pitch [$layer getPitch]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] + $partition_height} {
          lappend blocked [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box xMax] + 2 * $pitch}]]
        }
      }
    }
  }
  set previous ""
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x < $channel_left || $x > $channel_right} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set free 0
      }
    }
    if {$free && ($previous eq "" || $x - $previous >= 2 * $pitch)} {
      lappend slots [list $x $layer_name [expr {[$layer getWidth] / double($dbu)}]]
      set previous $x
    }
  }
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] < [llength $order]} {
  utl::error FLW 992 "pin placement: [llength $order] south pins, [llength $slots] free tracks in the channel"
}

# SOUTH PLACEMENT
set length 0.3
set index 0
foreach name $order {
  lassign [lindex $slots [expr {$index * [llength $slots] / [llength $order]}]] x layer width
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$length / 2}]] \
    -pin_size [list $width $length]
  incr index
}
utl::info FLW 993 "pins: [llength $order] on the south edge in [llength $slots] free tracks of M3, M5 and M7"

# WEST PLACEMENT
# The west pins take M4 and M6 within the band's height, where the partitions leave the edge
# free, at least two tracks apart.
set band_bottom [expr {($partition_height) / double($dbu)}]
set band_top [expr {([$die yMax] - $partition_height) / double($dbu)}]
set_io_pin_constraint -pin_names $west -region left:[format %.3f $band_bottom]-[format %.3f $band_top]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

# A pin on a supply strap at the edge would short, so the supply shapes that reach the west or
# south edge are checked against every pin.
set edge_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && ([$box xMin] <= [$die xMin] + $dbu || [$box yMin] <= [$die yMin] + $dbu)} {
        lappend edge_boxes $box
      }
    }
  }
}
set shorts 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$port getBPins] {
    $bpin setPlacementStatus FIRM
    foreach pin_box [$bpin getBoxes] {
      foreach box $edge_boxes {
        if {[$box getTechLayer] eq [$pin_box getTechLayer] && [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax]
            && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
          incr shorts
        }
      }
    }
  }
}
if {$shorts} {
  utl::error FLW 994 "pin placement: $shorts pins overlap supply straps"
}
utl::info FLW 995 "pins: [llength $west] on the west edge between [format %.2f $band_bottom] and [format %.2f $band_top] um"
