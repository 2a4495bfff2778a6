# MACRO CLOCK ADVANCE
# Each macro gets a clock buffer of its own, fed from the tree net that brings its clock pin
# MACRO_CLOCK_ADVANCE ps ahead of the registers' mean arrival at the fast corner. The macros'
# input hold is then met without delay cells, and read data gains the same time. Of the nets
# that are close enough in time, the nearest to the macro is taken. The constraints must have
# been read with the tree built.
set block [ord::get_db_block]
set db [ord::get_db]
proc fast_rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set buffer_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set registers [mean_clock_arrival $::env(MACRO_CLOCK_PORT) fast]

# Tree nets: those reached from the clock port through buffers and inverters alone, so that no
# macro hangs behind a clock gate. The port's own net is no tap, because a buffer hung there
# loads the root buffer's input and delays the whole tree, so the lead it seemed to give is lost.
set port_net [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getNet]
set tree [list $port_net]
set taps {}
for {set i 0} {$i < [llength $tree]} {incr i} {
  set net [lindex $tree $i]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName]/[[$iterm getMTerm] getName]"
      set location [$inst getLocation]
    } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend tree [$output getNet]
      }
    }
  }
  if {$net eq $port_net} {
    continue
  }
  set arrival [fast_rise_arrival [get_pins $driver]]
  if {$arrival ne ""} {
    lappend taps [list $net $arrival {*}$location]
  }
}
if {![llength $taps]} {
  utl::error FLW 973 "macro clock: the clock tree has no driver with a rising edge"
}

# FEED
# A first pick takes MACRO_CLOCK_DELAY for the buffer and its wire to the pin. The delay each
# macro then shows is taken for a second pick, where the first missed by more than 10 ps.
proc pick_source {taps target x y} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set cost [expr {abs($arrival - $target) + 0.0001 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  lrange $best 1 2
}

set wanted [expr {$registers - $::env(MACRO_CLOCK_ADVANCE)}]
set feeds {}
set index 0
foreach pair $::detached_clock_pins {
  lassign $pair name original
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  lassign [pick_source $taps [expr {$wanted - $::env(MACRO_CLOCK_DELAY)}] $x $y] source arrival

  set clock_net [odb::dbNet_create $block "${original}_macro_$index"]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation $x [expr {$y - 2 * [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm $::env(MACRO_CLOCK_PIN)] connect $clock_net
  lappend feeds [list $name $buffer $arrival $x $y]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

set moved 0
foreach feed $feeds {
  lassign $feed name buffer source_arrival x y
  set delay [expr {[fast_rise_arrival [get_pins $name/$::env(MACRO_CLOCK_PIN)]] - $source_arrival}]
  if {abs($source_arrival + $delay - $wanted) > 10} {
    lassign [pick_source $taps [expr {$wanted - $delay}] $x $y] source arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $source
    incr moved
  }
}
if {$moved} {
  estimate_parasitics -placement
}

set registers [mean_clock_arrival $::env(MACRO_CLOCK_PORT) fast]
foreach pair $::detached_clock_pins {
  set macro [lindex $pair 0]
  set arrival [fast_rise_arrival [get_pins $macro/$::env(MACRO_CLOCK_PIN)]]
  utl::info FLW 974 "macro clock: $macro at [format %.1f $arrival] ps, [format %.1f [expr {$registers - $arrival}]] ps ahead of the registers' mean at the fast corner"
}
