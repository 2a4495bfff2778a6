set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set m9 [[[ord::get_db] getTech] findLayer M9]

# BUMPS
# A square grid centred on the die, every pad inside it, VDD and VSS in a checkerboard from a
# VDD bump at the lower left.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
proc bump_sites {length pitch pad} {
  set first [expr {$length / 2 - $pitch * floor(($length / 2 - $pad / 2) / $pitch - 0.5) - $pitch / 2.0}]
  set sites {}
  for {set at $first} {$at + $pad / 2 <= $length} {set at [expr {$at + $pitch}]} {
    lappend sites $at
  }
  return $sites
}
set columns [bump_sites $die_width $pitch $pad]
set rows [bump_sites $die_height $pitch $pad]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

# FEED POINTS
# Each bump feeds the straps of its net that lie wholly under its pad, at five points along each
# strap across the pad.
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach x $columns column [lsearch -all $columns *] {
  foreach y $rows row [lsearch -all $rows *] {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 x1 y0 y1
      if {$x0 < $x - $pad / 2.0 || $x1 > $x + $pad / 2.0 || $y0 > $y - $pad / 2.0 || $y1 < $y + $pad / 2.0} {
        continue
      }
      foreach offset {-8 -4 0 4 8} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$y + $offset}]]
      }
      incr fed
    }
    if {$fed < 2} {
      utl::error FLW 1001 [format "bumps: the %s bump at %.2f %.2f covers %d of its straps" $net $x $y $fed]
    }
  }
}

set file [open $::env(BUMPS_FILE) w]
puts $file "# Written by flow/sgu_top/bumps.tcl from the M9 straps of the layout."
puts $file {[power]}
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join [dict get $sources $net] ",\n  "],"
  puts $file "\]"
}
close $file
utl::info FLW 1002 [format "bumps: %d VDD and %d VSS on a %g um pitch, %d feed points, written to %s" \
  [dict get $bumps VDD] [dict get $bumps VSS] $pitch \
  [expr {[llength [dict get $sources VDD]] + [llength [dict get $sources VSS]]}] $::env(BUMPS_FILE)]
