# DESIGN
# The level and its blocks are read flat, with their parasitics and constraints, as for flat
# timing. PORTS lists the ports whose registers are held to the skew limit.
set ::load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set level $::env(LEVEL)
set clock [get_clocks $::env(PORT_CLOCK)]
set period [get_property $clock period]
set limit [expr {0.05 * $period}]
report_worst_slack -max

# REGISTERS
# Clock gates and macros are no registers of the tree. The arrival is the rising edge's,
# midway between early and late, so that the derates do not count as skew.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set lib_cell [get_property $cell ref_name]
  if {[string match ICG* $lib_cell] || [string match fakeram* $lib_cell]} continue
  dict set registers [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
}

# Port registers are found by walking the netlist from each port through the logic, up to
# the first register's D pin (inputs) or output (outputs). The walk stops at clock gates,
# macros and block pins.
proc stops_walk {cell} {
  set lib_cell [get_property $cell ref_name]
  expr {[string match ICG* $lib_cell] || [string match fakeram* $lib_cell] || [get_property $cell is_hierarchical]}
}

proc walk {port registers} {
  set found {}
  set seen {}
  set forward [expr {[get_property $port direction] eq "input"}]
  set nets [list [get_nets -of_objects $port]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set direction [expr {$forward ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} {
        if {!$forward || [get_property $pin lib_pin_name] eq "D"} {
          dict set found $name [dict get $registers $name]
        }
        continue
      }
      if {[stops_walk $cell]} continue
      foreach next [get_pins -of_objects $cell -filter "direction == [expr {$forward ? "output" : "input"}]"] {
        set next_net [get_nets -quiet -of_objects $next]
        if {$next_net ne ""} {
          lappend nets $next_net
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach port [get_ports $::env(PORTS)] {
  set port_registers [dict merge $port_registers [walk $port $registers]]
}

# INSERTION DELAY
# spread takes register names and clock pins, and gives count, min, mean, max, the number
# without an arrival, and the register farthest from the mean with its distance.
proc spread {pins} {
  set values {}
  set missing 0
  dict for {name pin} $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      incr missing
    } else {
      dict set values $name $value
    }
  }
  if {[dict size $values] == 0} {
    return [list 0 0 0 0 $missing "" 0]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
  set farthest ""
  set distance 0.0
  dict for {name value} $values {
    if {abs($value - $mean) >= $distance} {
      set farthest $name
      set distance [expr {abs($value - $mean)}]
    }
  }
  list [dict size $values] [tcl::mathfunc::min {*}[dict values $values]] $mean \
    [tcl::mathfunc::max {*}[dict values $values]] $missing $farthest $distance
}

set failures {}
lassign [spread $registers] count low mean high missing
puts [format "insertion delay %s %s, all %d registers: min %.1f ps, mean %.1f ps, max %.1f ps" \
  $level $corner $count $low $mean $high]
if {$missing > 0} {
  lappend failures "$missing registers without a clock arrival"
}
set groups {}
dict for {cell pin} $registers {
  if {[regexp {^([^/]+)/} $cell -> block]} {
    dict set groups $block $cell $pin
  }
}
dict for {block pins} $groups {
  lassign [spread $pins] count low mean high
  puts [format "insertion delay %s %s, %s, %d registers: min %.1f ps, mean %.1f ps, max %.1f ps" \
    $level $corner $block $count $low $mean $high]
}

# PORT REGISTER SKEW
lassign [spread $port_registers] count low mean high missing farthest distance
if {$count == 0} {
  lappend failures "no port registers found for $::env(PORTS)"
} else {
  puts [format "port registers %s %s, %d registers: min %.1f ps, mean %.1f ps, max %.1f ps" \
    $level $corner $count $low $mean $high]
  puts [format "port register skew %s %s: %.1f ps from the mean at %s, limit %.1f ps (5%% of %.0f ps)" \
    $level $corner $distance $farthest $limit $period]
  if {$distance > $limit} {
    lappend failures [format "port register %s %.1f ps from the mean" $farthest $distance]
  }
  if {$missing > 0} {
    lappend failures "$missing port registers without a clock arrival"
  }
}

if {[llength $failures] > 0} {
  puts "PORT SKEW FAIL: [join $failures {; }]"
  exit 1
}
puts "PORT SKEW PASS"
