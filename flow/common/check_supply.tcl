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
# The rails reach a cell's supply pins only once it stands in a row. Until every cell does, as
# after global placement, the grid's own shapes are checked (-floorplanning) and the pins' nets
# above stand in for the rest.
set row_levels {}
foreach row [$block getRows] {
  dict set row_levels [lindex [$row getOrigin] 1] 1
}
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced] || ![dict exists $row_levels [lindex [$inst getLocation] 1]]} {
    incr off_rows
  }
}
set grid_options {}
if {$off_rows} {
  set grid_options -floorplanning
}
foreach supply $supplies {
  if {[catch {check_power_grid -net $supply {*}$grid_options} message]} {
    utl::error FLW 934 "power grid of $supply: $message"
  }
}
if {$off_rows} {
  utl::info FLW 936 "supplies: grid shapes checked alone, $off_rows cells stand in no row yet"
}
utl::info FLW 935 "supplies: [join $supplies {, }] connected to every pin"
