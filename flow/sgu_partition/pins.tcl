set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# PIN ORDER
# All pins lie on the bottom edge, which faces the spine in the R0 copy, in its right half,
# nearest the die centre. From left to right: scan and reset, slots 0 and 1, the clock,
# slots 2 and 3, then the credit returns, whose loop through the top is the tightest.
proc bits {name} {
  set indices {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$port getName] -> base index] && $base eq $name} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

proc slot_bits {name slot} {
  set width [expr {[llength [bits $name]] / 4}]
  set names {}
  for {set bit [expr {$slot * $width}]} {$bit < ($slot + 1) * $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set order {}
foreach name {scan_in scan_out} {
  foreach index [bits $name] {
    lappend order "$name\[$index\]"
  }
}
lappend order scan_en rst_n
for {set slot 0} {$slot < 4} {incr slot} {
  if {$slot == 2} {
    lappend order clk
  }
  foreach name {slot_req_valid slot_req_opcode slot_req_bank slot_req_row slot_req_lane slot_req_tag slot_req_data
                slot_rsp_valid slot_rsp_lane slot_rsp_tag slot_rsp_data} {
    lappend order {*}[slot_bits $name $slot]
  }
}
foreach index [bits credit_return] {
  lappend order "credit_return\[$index\]"
}
lappend order event_bank_stall

set signal_ports [lmap port [$block getBTerms] {if {[$port getSigType] in {POWER GROUND}} continue; $port getName}]
set missing [lmap name $signal_ports {if {$name in $order} continue; set name}]
if {[llength $missing] || [llength [lsort -unique $order]] != [llength $signal_ports]} {
  utl::error FLW 951 "pin placement: ports without a place: [join $missing]"
}

# FREE TRACKS
# M5 tracks in the right half of the bottom edge, less those under the grid's M5 straps and
# one track either side, so each pin has a straight way into the core.
set layer [$tech findLayer M5]
set pitch [$layer getPitchX]
set die [$block getDieArea]
set first [expr {[$die xMin] + [$die dx] / 2}]
set last [expr {[$die xMax] - 2 * $dbu}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box xMax] + 2 * $pitch}]]
      }
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < $first || $x > $last} {
    continue
  }
  set free 1
  foreach span $blocked {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# PLACEMENT
# Pins are spread evenly over the free tracks, at least two tracks apart.
set count [llength $order]
set spread [expr {([llength $tracks] - 1) / double($count - 1)}]
if {$spread < 2} {
  utl::error FLW 952 "pin placement: $count pins need [expr {2 * $count}] free M5 tracks, the edge has [llength $tracks]"
}
set length 0.3
set index 0
foreach name $order {
  set x [expr {[lindex $tracks [expr {round($index * $spread)}]] / double($dbu)}]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2}]] -pin_size [list 0.024 $length]
  incr index
}
utl::info FLW 953 "pins: $count on M5 from x = [format %.2f [expr {[lindex $tracks 0] / double($dbu)}]] to [format %.2f [expr {[lindex $tracks end] / double($dbu)}]] um, [format %.1f $spread] free tracks apart"

source $::env(PROJECT_FLOW)/common/check_supply.tcl
