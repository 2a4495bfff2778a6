# MACRO CLOCK ADVANCE
# Each queue SRAM gets a clock buffer of its own, fed from the tree net that brings its clock
# pin MACRO_CLOCK_ADVANCE ps ahead of the registers' mean arrival at the fast corner. The tree's
# levels lie some 20 ps apart and the wire from a far net adds its own delay, so a guess from
# the net's arrival alone missed by up to 30 ps. Here a few candidates are each tried and
# timed, the one closest to the aim is kept, and the buffer's size trims the rest.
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
set wanted [expr {$registers - $::env(MACRO_CLOCK_ADVANCE)}]

# TREE NETS
# Nets reached from the clock port through buffers and inverters alone, so that no SRAM hangs
# behind a clock gate.
set port_net [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getNet]
set tree [list $port_net]
set taps {}
for {set i 0} {$i < [llength $tree]} {incr i} {
  set net [lindex $tree $i]
  set driver ""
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
    set arrival [fast_rise_arrival [get_ports $::env(MACRO_CLOCK_PORT)]]
    set box [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getBBox]
    set location [list [$box xMin] [$box yMin]]
  } elseif {$driver ne ""} {
    set arrival [fast_rise_arrival [get_pins $driver]]
  } else {
    continue
  }
  if {$arrival ne ""} {
    lappend taps [list $net $arrival {*}$location]
  }
}
if {![llength $taps]} {
  utl::error FLW 973 "macro clock: the clock tree has no driver with a rising edge"
}

# BUFFERS
set feeds {}
set index 0
foreach pair $::detached_clock_pins {
  lassign $pair name original
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getBBox]
  set clock_net [odb::dbNet_create $block "${original}_macro_$index"]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation [$pin_box xMin] [expr {[$box yMax] + [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm $::env(MACRO_CLOCK_PIN)] connect $clock_net
  lappend feeds [list $name $buffer [$pin_box xMin] [$pin_box yMin]]
  incr index
}
global_connect
detailed_placement

# SOURCES
# A far net's wire adds more than its arrival saves, so the candidates are the six nets nearest
# the aim (less the buffer's own delay) within 40 um of the clock pin, and the four nearest
# the aim anywhere.
set dbu [$block getDbUnitsPerMicron]
proc try_source {buffer net pin} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
  fast_rise_arrival [get_pins $pin]
}

foreach feed $feeds {
  lassign $feed name buffer pin_x pin_y
  set pin $name/$::env(MACRO_CLOCK_PIN)
  set near {}
  set far {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set miss [expr {abs($arrival + $::env(MACRO_CLOCK_DELAY) - $wanted)}]
    if {abs($x - $pin_x) + abs($y - $pin_y) < 40 * $dbu} {
      lappend near [list $miss $net]
    } else {
      lappend far [list $miss $net]
    }
  }
  set ranked [concat [lrange [lsort -real -index 0 $near] 0 5] [lrange [lsort -real -index 0 $far] 0 3]]
  set best ""
  foreach candidate $ranked {
    set net [lindex $candidate 1]
    set arrival [try_source $buffer $net $pin]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival - $wanted)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "macro clock: no tree net gives $pin a rising edge"
  }
  try_source $buffer [lindex $best 1] $pin

  # The buffer's size trims the last few ps.
  set best_master [$buffer getMaster]
  set best_miss [expr {abs([fast_rise_arrival [get_pins $pin]] - $wanted)}]
  foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    set miss [expr {abs([fast_rise_arrival [get_pins $pin]] - $wanted)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best_master [$buffer getMaster]
    }
  }
  $buffer swapMaster $best_master
}
detailed_placement
estimate_parasitics -placement

foreach pair $::detached_clock_pins {
  set macro [lindex $pair 0]
  set arrival [fast_rise_arrival [get_pins $macro/$::env(MACRO_CLOCK_PIN)]]
  utl::info FLW 974 "macro clock: $macro at [format %.1f $arrival] ps, [format %.1f [expr {$registers - $arrival}]] ps ahead of the registers' mean at the fast corner"
}
