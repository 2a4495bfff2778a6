# SPARE FLOP CLOCKS
# Each spare flop is hung on the tree net, reached from the clock port through buffers alone,
# whose clock would reach it nearest the registers' mean arrival at the fast corner. Distance
# costs SPARE_CLOCK_PS_PER_UM, so that no long clock stub is drawn for a few ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![llength $::detached_spare_clocks]} {
  return
}

proc spare_rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set port_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set tree [list $port_net]
set taps {}
for {set i 0} {$i < [llength $tree]} {incr i} {
  set net [lindex $tree $i]
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend tree [$output getNet]
      }
    }
  }
  if {$net eq $port_net || $driver eq ""} continue
  set arrival [spare_rise_arrival [get_pins $driver]]
  if {$arrival eq ""} continue
  # Sinks of the net stand for its reach: the tap's place is that of its nearest sink.
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  lappend taps [list $net $arrival $sinks]
}
if {![llength $taps]} {
  utl::error FLW 977 "spare clock: the tree of $::env(SPARE_CLOCK_PORT) has no driver with a rising edge"
}

# SPARE_CLOCK_PER_NET, where set, caps the spare flops that one tree net takes: uncapped, up to
# 26 went to one leaf of the top, whose clock slew at TT then reached 93 ps (run t13).
set per_net [expr {[info exists ::env(SPARE_CLOCK_PER_NET)] ? $::env(SPARE_CLOCK_PER_NET) : 0}]
set taken [dict create]
set target [mean_clock_arrival $::env(SPARE_CLOCK_PORT) fast]
set weight [expr {$::env(SPARE_CLOCK_PS_PER_UM) / double($dbu)}]
foreach name $::detached_spare_clocks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival sinks
    if {$per_net && [dict exists $taken $net] && [dict get $taken $net] >= $per_net} continue
    set distance ""
    foreach sink $sinks {
      set reach [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
      }
    }
    if {$distance eq ""} continue
    set cost [expr {abs($arrival - $target) + $weight * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  dict incr taken [lindex $best 1]
}
estimate_parasitics -placement

set arrivals [lmap name $::detached_spare_clocks {spare_rise_arrival [get_pins $name/CLK]}]
set early [tcl::mathfunc::min {*}$arrivals]
set late [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 978 [format "spare clock: %d spare flops at %.1f to %.1f ps, mean %.1f ps, against the registers' %.1f ps at the fast corner" \
  [llength $arrivals] $early $late $mean $target]
