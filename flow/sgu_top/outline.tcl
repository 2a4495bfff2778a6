set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# PARTITION OUTLINE
set partition [$db findMaster sgu_partition]
set sram [$db findMaster fakeram7_64x256]
if {$partition eq "NULL" || $sram eq "NULL"} {
  utl::error FLW 971 "outline: the partition or the queue SRAM has no LEF"
}
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# SPINE BAND
# East-west wires run on M4 and M6 only, and a share of their tracks is usable. The cut near
# the queue passes through a queue SRAM, which takes M4 over its height.
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set m6_pitch [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set tracks_per_um [expr {1 / $m4_pitch + 1 / $m6_pitch}]
set needed_tracks [expr {$::env(SPINE_CUT_NETS) / $::env(SPINE_TRACK_SHARE) + $sram_height / $m4_pitch}]
set band_height [expr {$needed_tracks / $tracks_per_um}]

# DIE
# The core is a whole number of sites, and the die equals it so that the partitions lie flush
# with the die edges inside the core. The vertical channel is then the widest at or under
# SPINE_CHANNEL that also keeps the mirrored partitions' M5 pins on the top's tracks. M5 tracks
# start 0.012 um in from the left edge (the platform's track script), so the die width must be
# twice that past a multiple of the pitch.
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site_master [$lib findSite $::env(PLACE_SITE)]
  }
}
set site [$site_master getWidth]
set m5_pitch [[$tech findLayer M5] getPitch]
set m5_offset [expr {round(0.012 * $dbu)}]
set widest [expr {round((2 * $partition_width + $::env(SPINE_CHANNEL)) * $dbu)}]
set width [expr {$widest / $site * $site}]
while {($width - 2 * $m5_offset) % $m5_pitch != 0} {
  incr width -$site
}
set die_width [expr {$width / double($dbu)}]

# The die height is a whole number of rows, and the band takes what that adds.
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set die_height [expr {ceil((2 * $partition_height + $band_height) / $row_height) * $row_height}]
set band_height [expr {$die_height - 2 * $partition_height}]
set channel [expr {$die_width - 2 * $partition_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 972 [format "outline: band %.2f um for %d nets (%.1f tracks a um), channel %.3f um, die %.3f x %.3f um" \
  $band_height $::env(SPINE_CUT_NETS) $tracks_per_um $channel $die_width $die_height]
