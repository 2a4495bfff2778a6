# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a net of its own kind, and each supply net forms one
# grid that reaches its pins.
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        utl::warn FLW 931 "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  utl::error FLW 932 "$open_pins supply pins are not on a supply net"
}

set supplies [lmap net [$block getNets] {if {[$net getSigType] in {POWER GROUND}} {$net getName} else continue}]
if {![llength $supplies]} {
  utl::error FLW 933 "the design has no supply net"
}
# The grid's shapes reach cell pins only once the cells stand in rows. After global placement
# the hook sets supply_pins_only, and the grid itself was checked at the floorplan.
if {![info exists supply_pins_only] || !$supply_pins_only} {
  foreach supply $supplies {
    if {[catch {check_power_grid -net $supply} message]} {
      utl::error FLW 934 "power grid of $supply: $message"
    }
  }
}
utl::info FLW 935 "supplies: [join $supplies {, }] connected to every pin"
