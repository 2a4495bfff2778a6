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
# Each set of three stands in one row across the middle of the band, which leaves M4 free above
# and below it for the east-west buses. Both sets face their pin edges to the centre, where the
# queue input register and the head buffers meet them: the even set mirrored in the west half,
# the odd set upright in the east half, set 0 nearest the centre. A pin channel separates each
# SRAM's pin edge from the back of its neighbour.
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
set gap $::env(SRAM_CENTRE_GAP)
set channel $::env(SRAM_CHANNEL)

# The SRAM's pins lie on M4 tracks when its origin is a multiple of the M4 pitch, and its
# sides on the site grid.
set m4_pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set row_bottom [expr {round(($band_bottom + $band_top - $sram_height) / 2 / $m4_pitch) * $m4_pitch}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
for {set index 0} {$index < 3} {incr index} {
  set step [expr {$index * ($sram_width + $channel)}]
  set x [expr {floor(($centre_left - $gap - $sram_width - $step) / $site) * $site}]
  place_macro -macro_name [[dict get $srams even$index] getName] -location [list $x $row_bottom] -orientation MY -exact
  set x [expr {ceil(($centre_right + $gap + $step) / $site) * $site}]
  place_macro -macro_name [[dict get $srams odd$index] getName] -location [list $x $row_bottom] -orientation R0 -exact
}
dict for {name inst} $srams {
  $inst setPlacementStatus FIRM
}

# BLOCKAGES
# No cells in the pin channels between queue SRAMs, which their pins need for escape, or in the
# vertical channel beside the partitions, which carries the APB and test wires to the band.
proc blockage {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
# A pin channel's blockage reaches out to the first whole row beyond the halo in which rows are
# cut round the SRAMs, so that no short row piece sticks out of it.
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach set {even odd} {
  foreach {first second} {0 1 1 2} {
    set box0 [[dict get $srams $set$first] getBBox]
    set box1 [[dict get $srams $set$second] getBBox]
    set x0 [expr {min([$box0 xMax], [$box1 xMax])}]
    set x1 [expr {max([$box0 xMin], [$box1 xMin])}]
    set y0 [expr {([$box0 yMin] - $halo) / $row_height * $row_height}]
    set y1 [expr {-((-[$box0 yMax] - $halo) / $row_height) * $row_height}]
    blockage $block 1 $x0 $y0 $x1 $y1
  }
}
# PIN KEEP-OUTS
# The centre SRAMs' pins take every M4 track of their pin windows, so each pin's wire leaves on
# M4 and turns to another layer only a few microns out, while east-west wires pass there on M2
# and M6 alone. No cells stand in that first stretch in front of a window, so that their own
# wires do not crowd it further.
# The keep-out starts behind the end cells of the rows that are cut round the SRAM.
set keepout $::env(PIN_KEEPOUT_WIDTH)
set keepout_start [expr {$::env(MACRO_ROWS_HALO_X) + 0.54}]
set keepout_top [expr {$row_bottom + $::env(PIN_KEEPOUT_HEIGHT)}]
set keepout_bottom [expr {$row_bottom - $::env(MACRO_ROWS_HALO_Y)}]
foreach {name side} {even0 left odd0 right} {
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

blockage $block $dbu $centre_left 0 $centre_right $band_bottom
blockage $block $dbu $centre_left $band_top $centre_right $die_height

utl::info FLW 984 [format "macros: band %.2f to %.2f um, SRAM row at %.3f um, centre gap %.2f um, pin channels %.2f um" \
  $band_bottom $band_top $row_bottom $gap $channel]
