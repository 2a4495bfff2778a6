# SUPPLY AT THE SRAM EDGES
# The core grid's M5 straps stand on a fixed 5.4 um pitch and are cut round each queue SRAM, so
# at an SRAM's edge the rails can end far from a strap of their own net:
# - below and above an SRAM the straps stop short of its edge, under the M6 strap that runs over
#   the SRAM's edge, so the rows there are fed from one end only;
# - beside an SRAM the rows start past the halo, and a strap that falls in the halo has no rail
#   to join, so a net's first strap in the rows can stand 5 um from the rows' end.
# Both left clusters of port registers, clock buffers and repair buffers at the west SRAM's
# corner and pin edge 0.1 to 0.3% above the drop around them (run t10). The procedures below
# extend each strap that ends under an SRAM edge to the M6 strap over that edge (or, where the
# other net's SRAM strap stands in line, add a strap of its own beside it), and add a strap of
# the missing net at the end of rows that have none within EDGE_STRAP_REACH, with the grid's
# own via stacks at each of its rails and M6 straps. They run after the global route and before
# the detailed route (config.mk gives the reason).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set reach [expr {round($::env(EDGE_STRAP_REACH) * $dbu)}]

# The via of each layer pair that the core grid's M5 straps use most.
proc edge_vias {block width} {
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set columns [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == $width} {
          dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
        }
      }
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set via [$box getBlockVia]
        if {![$box isVia] || $via eq "NULL"} continue
        if {![dict exists $columns [expr {([$box xMin] + [$box xMax]) / 2}]]} continue
        dict incr counts "[[$via getBottomLayer] getName] [$via getName]"
      }
    }
  }
  set best [dict create]
  dict for {key count} $counts {
    lassign $key bottom name
    if {![dict exists $best $bottom] || $count > [lindex [dict get $best $bottom] 1]} {
      dict set best $bottom [list $name $count]
    }
  }
  set vias [dict create]
  foreach bottom {M2 M3 M4 M5} {
    if {![dict exists $best $bottom]} {
      utl::error FLW 941 "no $bottom via on the core grid's M5 straps"
    }
    dict set vias $bottom [$block findVia [lindex [dict get $best $bottom] 0]]
  }
  return $vias
}

# Shapes of a supply net on one layer, as {xMin yMin xMax yMax} lists.
proc edge_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# True when a box keeps the clearance from every supply shape on the layer but the one given
# as its own (the strap that it extends). A shape of the same net that comes this close would
# join the box in a shape that is not a rectangle.
proc edge_clear {block layer box clearance {own {}}} {
  lassign $box x0 y0 x1 y1
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach shape [edge_shapes $net $layer] {
      if {$shape eq $own} continue
      lassign $shape a0 b0 a1 b1
      if {$a0 < $x1 + $clearance && $a1 > $x0 - $clearance && $b0 < $y1 + $clearance && $b1 > $y0 - $clearance} {
        return 0
      }
    }
  }
  return 1
}

# A via stack from the M2 rail to the M5 strap at x y, with a fill rectangle over each
# intermediate layer where the two vias' pads differ, as the grid's own stacks have.
proc edge_stack {wire vias x y} {
  foreach bottom {M2 M3 M4} {
    odb::dbSBox_create $wire [dict get $vias $bottom] $x $y STRIPE
  }
  foreach {lower upper} {M2 M3 M3 M4} {
    set pads {}
    foreach key [list $lower $upper] {
      foreach box [[dict get $vias $key] getBoxes] {
        if {[[$box getTechLayer] getName] eq $upper} {
          set layer [$box getTechLayer]
          lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $pads] != 2} {
      utl::error FLW 945 "the stack's vias $lower and $upper have no pad each on $upper"
    }
    if {[lindex $pads 0] ne [lindex $pads 1]} {
      lassign [lindex $pads 0] a0 b0 a1 b1
      lassign [lindex $pads 1] c0 d0 c1 d1
      odb::dbSBox_create $wire $layer [expr {$x + min($a0, $c0)}] [expr {$y + min($b0, $d0)}] \
        [expr {$x + max($a1, $c1)}] [expr {$y + max($b1, $d1)}] DRCFILL
    }
  }
}

set core_width [expr {round(0.12 * $dbu)}]
set vias [edge_vias $block $core_width]
set clearance [expr {round(0.072 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [$inst getBBox]
  }
}
if {![llength $srams]} {
  utl::error FLW 942 "no SRAM in the block"
}
lassign $::env(SRAM_EDGE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set extended 0
set added 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  set straps [lmap s [edge_shapes $net $m5] {
    if {[lindex $s 2] - [lindex $s 0] == $core_width} {set s} else continue
  }]
  set bands [edge_shapes $net $m6]
  set rails [edge_shapes $net $m2]
  foreach sram $srams {
    set sx0 [$sram xMin]; set sy0 [$sram yMin]; set sx1 [$sram xMax]; set sy1 [$sram yMax]

    # ENDS: straps that stop within the halo below or above the SRAM.
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$x <= $sx0 || $x >= $sx1} continue
      foreach band $bands {
        lassign $band b0 c0 b1 c1
        if {$y1 <= $sy0 && $y1 > $sy0 - 3 * $halo_y && $c0 >= $sy0 && $c1 <= $sy0 + $halo_y} {
          set piece [list $x0 $y1 $x1 $c1]
        } elseif {$y0 >= $sy1 && $y0 < $sy1 + 3 * $halo_y && $c1 <= $sy1 && $c0 >= $sy1 - $halo_y} {
          set piece [list $x0 $c0 $x1 $y0]
        } else {
          continue
        }
        if {[edge_clear $block $m5 $piece $clearance $strap]} {
          odb::dbSBox_create $wire $m5 {*}$piece STRIPE
          odb::dbSBox_create $wire [dict get $vias M5] $x [expr {($c0 + $c1) / 2}] STRIPE
          incr extended
          continue
        }
        # The other net's SRAM strap stands in line: a strap of its own beside this one, from
        # the M6 strap that feeds this one's far end to the M6 strap over the SRAM edge.
        set below [expr {$y1 <= $sy0}]
        set far {}
        foreach other $bands {
          lassign $other e0 f0 e1 f1
          if {$below && $f0 >= $y0 && $f1 <= $y1 && ($far eq "" || $f0 > [lindex $far 1])} {
            set far $other
          }
          if {!$below && $f0 >= $y0 && $f1 <= $y1 && ($far eq "" || $f0 < [lindex $far 1])} {
            set far $other
          }
        }
        if {$far eq ""} continue
        set lo [lindex $piece 1]; set hi [lindex $piece 3]
        set lo [expr {min($lo, [lindex $far 1])}]; set hi [expr {max($hi, [lindex $far 3])}]
        foreach shift [list [expr {$core_width + 2 * $clearance}] [expr {-$core_width - 2 * $clearance}]] {
          set px [expr {$x + $shift}]
          set twin [list [expr {$px - $core_width / 2}] $lo [expr {$px + $core_width / 2}] $hi]
          if {![edge_clear $block $m5 $twin $clearance]} continue
          odb::dbSBox_create $wire $m5 {*}$twin STRIPE
          foreach rail $rails {
            lassign $rail r0 q0 r1 q1
            if {$r0 <= $px && $r1 >= $px && $q0 >= $lo && $q1 <= $hi} {
              edge_stack $wire $vias $px [expr {($q0 + $q1) / 2}]
            }
          }
          foreach cross [list $far $band] {
            odb::dbSBox_create $wire [dict get $vias M5] $px [expr {([lindex $cross 1] + [lindex $cross 3]) / 2}] STRIPE
          }
          incr added
          break
        }
      }
    }

    # SIDES: rows beside the SRAM whose end has no strap of this net within reach.
    foreach side {west east} {
      if {$side eq "east"} {
        set edge [expr {$sx1 + $halo_x}]
      } else {
        set edge [expr {$sx0 - $halo_x}]
      }
      set y0 [expr {$sy0 - $halo_y}]
      set y1 [expr {$sy1 + $halo_y}]
      set side_rails {}
      foreach rail $rails {
        lassign $rail r0 q0 r1 q1
        if {$q0 < $y0 || $q1 > $y1} continue
        if {($side eq "east" && abs($r0 - $edge) < $halo_x / 2) || ($side eq "west" && abs($r1 - $edge) < $halo_x / 2)} {
          lappend side_rails $rail
        }
      }
      if {![llength $side_rails]} continue
      set row_end [expr {$side eq "east" ? [lindex $side_rails 0 0] : [lindex $side_rails 0 2]}]
      set near 0
      foreach strap $straps {
        lassign $strap x0 s0 x1 s1
        if {$s0 > $y0 || $s1 < $y1} continue
        if {$side eq "east" && $x0 >= $row_end && $x1 <= $row_end + $reach} { set near 1 }
        if {$side eq "west" && $x1 <= $row_end && $x0 >= $row_end - $reach} { set near 1 }
      }
      if {$near} continue
      # The first place inside the rows, from a quarter micron in, that clears the other net.
      set step [expr {round(0.048 * $dbu)}]
      set start [expr {round(0.25 * $dbu)}]
      set placed 0
      for {set offset $start} {$offset < $reach} {incr offset $step} {
        if {$side eq "east"} {
          set x [expr {$row_end + $offset + $core_width / 2}]
        } else {
          set x [expr {$row_end - $offset - $core_width / 2}]
        }
        set piece [list [expr {$x - $core_width / 2}] $y0 [expr {$x + $core_width / 2}] $y1]
        if {[edge_clear $block $m5 $piece [expr {2 * $clearance}]]} {
          set placed 1
          break
        }
      }
      if {!$placed} {
        utl::error FLW 943 "no room for a $name strap at the $side edge of the SRAM at [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}]"
      }
      odb::dbSBox_create $wire $m5 {*}$piece STRIPE
      utl::info FLW 946 [format "SRAM edges: %s strap at x %.3f um, %s of the SRAM at x %.3f um" \
        $name [expr {$x / double($dbu)}] $side [expr {$sx0 / double($dbu)}]]
      foreach rail $side_rails {
        set y [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
        edge_stack $wire $vias $x $y
      }
      foreach band $bands {
        lassign $band b0 c0 b1 c1
        if {$c0 >= $y0 && $c1 <= $y1 && $b0 <= $x && $b1 >= $x} {
          odb::dbSBox_create $wire [dict get $vias M5] $x [expr {($c0 + $c1) / 2}] STRIPE
        }
      }
      incr added
    }
  }
}
utl::info FLW 944 "SRAM edges: $extended straps extended over an SRAM edge, $added straps added beside one"
