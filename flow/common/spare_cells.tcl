set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OBSTACLES
# Islands stay off macros, and clear of placement blockages (pin keep-outs and strips) and the
# boxes in SPARE_KEEPOUT by SPARE_CLEARANCE.
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set obstacles {}
set placement_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$blockage isSoft]} {
    lappend placement_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[info exists ::env(SPARE_KEEPOUT)]} {
  foreach {x0 y0 x1 y1} $::env(SPARE_KEEPOUT) {
    lappend obstacles [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}
set obstacles [lmap box $obstacles {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend obstacles {*}$macros

proc blocked {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set ::obstacles $obstacles

# LOGIC CELLS
# Standard cells as global placement left them; taps and ties are not logic. The few cells that
# global placement leaves over a macro or a placement blockage are counted in the area but not
# placed by, since legalization moves them.
set logic {}
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
  set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over_macro 0
  foreach macro [concat $macros $placement_blockages] {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set over_macro 1
    }
  }
  if {!$over_macro} {
    lappend logic [list $x $y]
  }
}

# ISLANDS
# The core is cut into squares of SPARE_PITCH. A square holding at least SPARE_MIN_CELLS logic
# cells gets an island at its logic cell nearest the cells' mean, among those clear of the
# obstacles.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set squares [dict create]
foreach cell $logic {
  lassign $cell x y
  dict lappend squares [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] $cell
}
set islands {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set cells [dict get $squares $key]
  if {[llength $cells] < $::env(SPARE_MIN_CELLS)} {
    utl::info FLW 1219 "spare cells: square $key holds [llength $cells] logic cells, too few for an island"
    continue
  }
  set mean_x 0.0
  set mean_y 0.0
  foreach cell $cells {
    set mean_x [expr {$mean_x + [lindex $cell 0]}]
    set mean_y [expr {$mean_y + [lindex $cell 1]}]
  }
  set mean_x [expr {$mean_x / [llength $cells]}]
  set mean_y [expr {$mean_y / [llength $cells]}]
  set best ""
  set best_distance 0
  foreach cell $cells {
    lassign $cell x y
    if {[blocked $x $y]} continue
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    lappend islands $best
  }
}
# COVERAGE
# Logic that lies farther than SPARE_MAX_DISTANCE (Manhattan) from every island, such as cells
# in the channels between macros, gets islands of its own: the farthest such cell, or the
# nearest cell to it clear of the obstacles, until every logic cell is covered.
set limit [expr {$::env(SPARE_MAX_DISTANCE) * $dbu}]
set nearest [lmap cell $logic {
  lassign $cell x y
  set best ""
  foreach island $islands {
    set distance [expr {abs($x - [lindex $island 0]) + abs($y - [lindex $island 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  set best
}]
set square_islands [llength $islands]
while 1 {
  set worst 0
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance ne "" && $distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $limit} break
  lassign [lindex $logic $worst_index] far_x far_y
  set best ""
  set best_distance 0
  foreach cell $logic {
    lassign $cell x y
    set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
    if {[blocked $x $y]} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $limit || [llength $islands] >= $square_islands + $::env(SPARE_EXTRA_ISLANDS)} {
    utl::error FLW 1218 [format "spare cells: the logic cell at %.1f %.1f lies %.1f um from the nearest island, and no further island can be placed" \
      [expr {$far_x / double($dbu)}] [expr {$far_y / double($dbu)}] [expr {$worst / double($dbu)}]]
  }
  lappend islands $best
  set nearest [lmap cell $logic distance $nearest {
    set new [expr {abs([lindex $cell 0] - [lindex $best 0]) + abs([lindex $cell 1] - [lindex $best 1])}]
    expr {$distance eq "" || $new < $distance ? $new : $distance}
  }]
}
set total 0.0
foreach distance $nearest {
  set total [expr {$total + $distance}]
}

if {![llength $islands]} {
  utl::error FLW 1211 "spare cells: no square holds $::env(SPARE_MIN_CELLS) logic cells clear of the obstacles"
}

# NETS SHARED BY THE SPARE FLOPS
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 1212 "spare cells: no net on port $name"
  }
  return [$port getNet]
}
set clock_net [port_net $block $::env(SPARE_CLOCK_PORT)]
set enable_net [port_net $block scan_en]

# SPARES
# Each island gets SPARE_CELLS (master and count) in a row from its location, and a low tie
# that holds every input. Flops are clocked from the clock port, so the tree reaches them, and
# their scan pins are left to the chain stitching. Gates and ties are kept from repair; flops
# stay free, since the tree builder stops at a flop under dont_touch.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set counts [dict create]
set spare_area 0
set index 0
foreach island $islands {
  lassign $island x y
  set prefix [format "spare_%03d" $index]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]

  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE)] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm [lindex [lmap mterm [[$tie getMaster] getMTerms] {if {[$mterm getIoType] eq "OUTPUT"} {$mterm getName} else continue}] 0]] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set x [expr {$x + [[$tie getMaster] getWidth]}]

  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1213 "spare cells: no master $master_name"
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master_name "" kind
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
      set flop [expr {[$master findMTerm CLK] ne "NULL"}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {!$flop} {
          [$inst findITerm $pin] connect $tie_net
        } elseif {$pin eq "D"} {
          [$inst findITerm D] connect $tie_net
        } elseif {$pin eq "SE"} {
          [$inst findITerm SE] connect $enable_net
        } elseif {$pin eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
        }
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      dict incr counts $master_name
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  $tie_net setDoNotTouch 1
  dict incr counts $::env(SPARE_TIE)
  set spare_area [expr {$spare_area + [[$tie getMaster] getWidth] * double([[$tie getMaster] getHeight])}]
  incr index
}

# REVISION PARTNERS
# Beside each revision tie stands a tie of the other polarity, so that a change of revision
# moves only the read multiplexer's input. Its output drives a net of its own with no load
# (revision_partner_BIT_out), so that the partner is part of the netlist from the start and an
# ECO only adds a load to that net.
if {[info exists ::env(REVISION_TIES)] && $::env(REVISION_TIES)} {
  source $::env(PROJECT_FLOW)/common/revision_ties.tcl
  dict for {bit entry} [revision_ties $block] {
    lassign $entry tie load
    set partner [odb::dbInst_create $block [revision_partner_master $tie] revision_partner_$bit]
    lassign [$tie getLocation] tie_x tie_y
    $partner setLocation [expr {$tie_x + [[$tie getMaster] getWidth]}] $tie_y
    $partner setPlacementStatus PLACED
    set output [lindex [lmap iterm [$partner getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set net [odb::dbNet_create $block revision_partner_${bit}_out]
    $output connect $net
    $net setDoNotTouch 1
    $partner setDoNotTouch 1
    utl::info FLW 1214 "revision bit $bit: [$tie getName] ([[$tie getMaster] getName]) with revision_partner_$bit ([[$partner getMaster] getName])"
  }
}

# REPORT
dict for {master count} $counts {
  utl::info FLW 1215 "spare cells: $count $master"
}
utl::info FLW 1216 [format "spare cells: %d islands (%d by squares of %.2f um, %d for outlying logic), %.1f um2, %.2f%% of the %.1f um2 of logic cells" \
  [llength $islands] $square_islands $::env(SPARE_PITCH) [expr {[llength $islands] - $square_islands}] \
  [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $logic_area}] [expr {$logic_area / $dbu / $dbu}]]
utl::info FLW 1217 [format "spare cells: logic cell to nearest island %.1f um at most, %.1f um on average (limit %.1f um)" \
  [expr {$worst / double($dbu)}] [expr {$total / [llength $logic] / $dbu}] $::env(SPARE_MAX_DISTANCE)]
