# MACRO LEGALITY
# Every macro is placed, inside the core, on the manufacturing grid with its signal pins on the
# routing tracks of their layer, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
set tracks {}
set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]

foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
      break
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {![dict exists $tracks $layer]} {
      set tracks_of_layer [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict set tracks $layer [lmap y [$tracks_of_layer getGridY] {list $y 1}]
      } else {
        dict set tracks $layer [lmap x [$tracks_of_layer getGridX] {list $x 1}]
      }
      dict set tracks $layer [dict create {*}[join [dict get $tracks $layer]]]
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists [dict get $tracks $layer] $centre]} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend faults "$name has $off_track signal pins off their layer's tracks"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

foreach fault $faults {
  utl::warn FLW 921 "illegal macro: $fault"
}
if {[llength $faults]} {
  utl::error FLW 922 "[llength $faults] macro faults"
}
utl::info FLW 923 "macros: [llength $macros] placed legally"
