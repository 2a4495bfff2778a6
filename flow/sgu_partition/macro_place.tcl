set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK SRAMS
# One per bank instance u_bank0..7, in bank order.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank([0-7])[./]} [$inst getName] -> bank]} {
    lappend banks [list $bank $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8 || [lsort -unique [lmap pair $banks {lindex $pair 0}]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 911 "macro placement: expected one SRAM in each of u_bank0..7, found [llength $banks]"
}

# ROW
# The row runs along the top edge, which is the partition's outer long edge in the R0 copy,
# so the banks' logic lies between their SRAMs and the pins on the bottom edge. The SRAMs
# stand in pairs: the even bank mirrored (pins on its right), the odd bank upright (pins on
# its left), with a routing channel between the two pin edges. Pairs stand back to back.
set core [$block getCoreArea]
set master [[lindex $banks 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)
set pair_width [expr {2 * $width + $channel}]
set row_width [expr {4 * $pair_width}]

set site 0.054
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set left [expr {$core_left + round(($core_width - $row_width) / 2 / $site) * $site}]

set row_height 0.27
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set bottom [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]

# PLACEMENT
foreach pair $banks {
  lassign $pair bank inst
  set x [expr {$left + ($bank / 2) * $pair_width}]
  if {$bank % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
}
