set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# PARTITIONS
# One at each corner, flush with both die edges. The partition's pins lie on its bottom edge,
# right half, so the mirrored copies all face their pins to the band and the die centre.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgu_partition" && [regexp {^u_partition([0-3])$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  utl::error FLW 981 "macro placement: expected u_partition0..3, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set east [expr {$die_width - $partition_width}]
set north [expr {$die_height - $partition_height}]

foreach {index x y orientation} [list 0 0 $north R0 1 $east $north MY 2 0 0 MX 3 $east 0 R180] {
  set inst [dict get $partitions $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    utl::error FLW 982 "macro placement: [$inst getName] is not flush with the die corner"
  }
}

# SPINE BAND
set band_bottom $partition_height
set band_top $north
set centre_left $partition_width
set centre_right $east

# QUEUE SRAMS
# A queue entry is 739 bits across three SRAMs of 256 bits, the same slices in both sets, and
# slice k of the staging register writes both even k and odd k, whose read data load the head
# buffers' slice k. So each slice stands as a pair, even k mirrored with its pins east and odd k
# upright with its pins west, facing each other across a channel that holds the slice's staging
# and head buffer registers: every SRAM wire stays in its own channel and none crosses another
# SRAM. Slice 0, which holds the word addresses that the issue decodes, is the centre pair; slices
# 1 and 2 stand west and east, back to back with it. (With each set in one half of the row, the
# outer SRAMs' 1,000 wires crossed the inner ones on M6, the only horizontal layer over an SRAM,
# and the global route overflowed at the centre pin windows: run t08.)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {u_queue_(even|odd)([0-2])[./]} [$inst getName] -> set index]} {
    dict set srams $set$index $inst
  }
}
if {[dict size $srams] != 6} {
  utl::error FLW 983 "macro placement: expected u_queue_even0..2 and u_queue_odd0..2, found [dict size $srams]"
}
set master [[dict get $srams even0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SRAM_PAIR_CHANNEL)
set edge $::env(SRAM_EDGE)

# The SRAM's pins lie on M4 tracks when its origin is a multiple of the M4 pitch, and its
# sides on the site grid. The row stands SRAM_ROW_OFFSET above the band's middle: the half below
# it carries more east-west wires (the return path and the east partitions' slots).
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set row_bottom [expr {round((($band_bottom + $band_top - $sram_height) / 2 + $::env(SRAM_ROW_OFFSET)) / $m4_pitch) * $m4_pitch}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set pair_width [expr {2 * $sram_width + $channel}]
set starts [list [expr {ceil($edge / $site) * $site}] \
  [expr {round(($die_width - $pair_width) / 2 / $site) * $site}] \
  [expr {floor(($die_width - $edge - $pair_width) / $site) * $site}]]
set backs {}
foreach start $starts index {1 0 2} {
  set west $start
  set east [expr {round(($start + $sram_width + $channel) / $site) * $site}]
  place_macro -macro_name [[dict get $srams even$index] getName] -location [list $west $row_bottom] -orientation MY -exact
  place_macro -macro_name [[dict get $srams odd$index] getName] -location [list $east $row_bottom] -orientation R0 -exact
  lappend backs $west [expr {$east + $sram_width}]
}
dict for {name inst} $srams {
  $inst setPlacementStatus FIRM
}

# BLOCKAGES
# No cells in the gaps where two pairs stand back to back, or in the vertical channel beside
# the partitions, which carries the APB and test wires to the band. A gap's blockage reaches
# out to the first whole row beyond the halo in which rows are cut round the SRAMs, so that no
# short row piece sticks out of it.
proc blockage {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set box0 [[dict get $srams even0] getBBox]
set y0 [expr {([$box0 yMin] - $halo) / $row_height * $row_height}]
set y1 [expr {-((-[$box0 yMax] - $halo) / $row_height) * $row_height}]
foreach {x0 x1} [lrange $backs 1 end-1] {
  if {$x1 <= $x0} {
    utl::error FLW 985 "macro placement: the SRAM pairs overlap"
  }
  blockage $block $dbu $x0 [expr {$y0 / double($dbu)}] $x1 [expr {$y1 / double($dbu)}]
}

# PIN KEEP-OUTS
# The SRAMs' pins take every M4 track of their pin windows, so each pin's wire leaves on M4 and
# turns to another layer only a few microns out. No cells stand in that first stretch in front
# of a window, so that their own wires do not crowd it further.
# The keep-out starts behind the end cells of the rows that are cut round the SRAM.
set keepout $::env(PIN_KEEPOUT_WIDTH)
set keepout_start [expr {$::env(MACRO_ROWS_HALO_X) + 0.54}]
set keepout_top [expr {$row_bottom + $::env(PIN_KEEPOUT_HEIGHT)}]
set keepout_bottom [expr {$row_bottom - $::env(MACRO_ROWS_HALO_Y)}]
foreach {name side} {even0 left even1 left even2 left odd0 right odd1 right odd2 right} {
  set box [[dict get $srams $name] getBBox]
  if {$side eq "left"} {
    set x0 [expr {[$box xMax] / double($dbu) + $keepout_start}]
    set x1 [expr {[$box xMax] / double($dbu) + $keepout}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu) - $keepout_start}]
    set x0 [expr {[$box xMin] / double($dbu) - $keepout}]
  }
  blockage $block $dbu $x0 $keepout_bottom $x1 $keepout_top
}

# PARTITION PIN STRIPS
# Each partition's pins fill the half of its band edge nearest the die centre. In the mirrored
# east copies the slots whose data come from the west stand east of those whose data come from
# the east, so their wires cross right at the pin edge; with cells there, those runs all fell
# into the first gcell rows and overflowed. A strip without cells in front of each pin row lets
# them spread over the band.
set strip $::env(PIN_STRIP)
set pin_span [expr {$partition_width / 2}]
foreach {x0 x1} [list [expr {$centre_left - $pin_span}] $centre_left $centre_right [expr {$centre_right + $pin_span}]] {
  blockage $block $dbu $x0 $band_bottom $x1 [expr {$band_bottom + $strip}]
  blockage $block $dbu $x0 [expr {$band_top - $strip}] $x1 $band_top
}
blockage $block $dbu $centre_left 0 $centre_right $band_bottom
blockage $block $dbu $centre_left $band_top $centre_right $die_height

utl::info FLW 984 [format "macros: band %.2f to %.2f um, SRAM row at %.3f um, three SRAM pairs with %.2f um channels" \
  $band_bottom $band_top $row_bottom $channel]
