set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE GRID
# In the band as in the partition: rails on M1 and M2, vertical M5 and horizontal M6 straps.
# M6 is the band's widest horizontal layer for signals, and the only one over the SRAMs, so
# its straps are thin: 0.16 um in place of 0.288 um left the global route 1 overflowed edge
# in place of 9 (runs t10).
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(CORE_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps in the band. Over the partitions their own grid below takes M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# MESH
# M8 and M9 carry the supply from the bumps, which stand on a square grid centred on the die,
# VDD and VSS in a checkerboard. Straps of both nets alternate every 2.5 um, placed so that
# four of each lie fully under every 20 um pad. The 1.1 um spacing clears the 1.0 um that
# the kit asks between long wires over 1 um wide. Offsets give the first VDD strap's centre.
set pitch $::env(BUMP_PITCH)
set strap_pitch [expr {$pitch / 10.0}]
set strap_width 1.4
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set column [expr {$die_width / 2 + $pitch / 2.0}]
set row [expr {$die_height / 2 + $pitch / 2.0}]
set m9_offset [expr {fmod($column - 0.75 * $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($row - 0.75 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset

# VIAS
# Via arrays from M6 up need cut pitches that the kit's rules allow (the via generator's own
# V6 and V8 arrays stand too close).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partition's supply pins are its M6 straps, and the drop analysis draws each partition's
# current from the middle of every one of them. Close M7 pairs, ground first, cover each
# partition, and one pair straddles its vertical centre line, so that this current enters the
# grid through short M6 and full via arrays (7 x 3 cuts, every cut 46 nm from the next).
set partition_width [expr {[[[ord::get_db] findMaster sgu_partition] getWidth] / double($dbu)}]
set pair_pitch 2.7
set pair_offset [expr {fmod($partition_width / 2 - (0.544 + 0.072) / 2, $pair_pitch)}]
define_pdn_grid -name partition -macro -cells sgu_partition -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.072 -pitch $pair_pitch -offset $pair_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# QUEUE SRAMS
# The SRAM supplies are horizontal M4 bars across the whole macro, reached by close M5 straps
# that meet the spine's M6 straps above. At 2.5 mW each they are the densest load in the band.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
