# PORT REGISTER CLOCKS
# Input port budgets count from the registers' mean clock arrival, and a hold check from a port
# pairs the early-derated reference with the late-derated clock of the capturing register. The
# registers that take an input port through buffers alone are clocked ahead of the mean instead,
# within the specification's 47 ps.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# REGISTERS BEHIND THE PORTS
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set matched 0
  foreach pattern $::env(PORT_CLOCK_PORTS) {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] 1
      } elseif {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {![dict size $port_registers]} {
  utl::error FLW 1031 "port clocks: no register takes one of the ports $::env(PORT_CLOCK_PORTS) through buffers"
}

# CLOCK GATE
# The port registers hang behind the request port's clock gate, whose subtree the tree builder
# balanced to the registers' mean. The gate's clock pin gets a buffer of its own, fed from the
# tree net above it that brings the port registers nearest PORT_CLOCK_ADVANCE ps ahead of the
# mean at the slow corner, and the buffer's size trims the rest. Moving the port registers' own
# leaves instead loaded the gate's subtree and made them later (run h02, trial 2).
set gates [dict create]
foreach name [dict keys $port_registers] {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 1032 "port clocks: the clock of $name has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  dict incr gates [$inst getName]
}
if {[dict size $gates] != 1 || ![string match ICG* [[[$block findInst [lindex [dict keys $gates] 0]] getMaster] getName]]} {
  utl::error FLW 1037 "port clocks: the port registers hang behind [dict keys $gates], not behind one clock gate"
}
set gate [$block findInst [lindex [dict keys $gates] 0]]
set gate_clock [$gate findITerm CLK]

proc group_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [clock_rise_arrival [get_pins $name/CLK] slow]}]
  }
  expr {$sum / [llength $names]}
}

proc feed_from {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
}

set wanted [expr {[mean_clock_arrival clk slow] - $::env(PORT_CLOCK_ADVANCE)}]
set names [dict keys $port_registers]
set before [group_arrival $names]

# nets above the gate, nearest first
set current_net [$gate_clock getNet]
set candidates [list $current_net]
set net $current_net
while {[llength $candidates] <= $::env(PORT_CLOCK_LEVELS)} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
  if {$net eq "NULL"} break
  lappend candidates $net
}

set gate_net [odb::dbNet_create $block "port_clock_net"]
$gate_net setSigType CLOCK
set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_CLOCK_BUFFER)] "port_clock_buffer"]
set location [$gate getLocation]
$buffer setLocation [lindex $location 0] [lindex $location 1]
$buffer setPlacementStatus PLACED
$gate_clock disconnect
$gate_clock connect $gate_net
[$buffer findITerm Y] connect $gate_net

set best ""
foreach net $candidates {
  feed_from $buffer $net
  set miss [expr {abs([group_arrival $names] - $wanted)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $net]
  }
}
feed_from $buffer [lindex $best 1]
set best_master [$buffer getMaster]
set best_miss [lindex $best 0]
foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  $buffer swapMaster [$db findMaster $size]
  estimate_parasitics -placement
  set miss [expr {abs([group_arrival $names] - $wanted)}]
  if {$miss < $best_miss} {
    set best_miss $miss
    set best_master [$buffer getMaster]
  }
}
$buffer swapMaster $best_master
utl::info FLW 1036 "port clocks: gate [$gate getName] fed [lsearch $candidates [lindex $best 1]] levels up through [$best_master getName], port registers from [format %.1f $before] to [format %.1f [group_arrival $names]] ps (slow), aim [format %.1f $wanted] ps"
global_connect
detailed_placement
estimate_parasitics -placement

# RESULT
# Port registers must stay within the specification's 47 ps of the mean clock arrival.
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set sum 0.0
  set widest 0.0
  foreach name [dict keys $port_registers] {
    set arrival [clock_rise_arrival [get_pins $name/CLK] $corner]
    set sum [expr {$sum + $arrival}]
    set widest [expr {max($widest, abs($mean - $arrival))}]
  }
  set port_mean [expr {$sum / [dict size $port_registers]}]
  utl::info FLW 1033 "port clocks ($corner): [dict size $port_registers] port registers at [format %.1f $port_mean] ps on average, registers' mean [format %.1f $mean] ps, the farthest [format %.1f $widest] ps from it"
  if {$widest > $::env(PORT_CLOCK_SKEW_LIMIT)} {
    utl::error FLW 1034 "port clocks: a port register lies [format %.1f $widest] ps from the mean at $corner, over $::env(PORT_CLOCK_SKEW_LIMIT) ps"
  }
}
