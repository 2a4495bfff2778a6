# LIBRARIES AND DATABASE
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(TYPICAL_LIB_FILES) { read_liberty -corner typical $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trial [expr {[info exists ::env(TRIAL)] && $::env(TRIAL)}]

# A placement trial times with ideal clocks, since the tree is not built yet.
if {!$trial} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
if {!$trial} {
  set_propagated_clock [all_clocks]
}

# NETS AND PINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc register_pin {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc value_of {net} {
  sta::pin_sim_logic_value [sta_pin [driver_of $net]]
}

# Each held value is kept, so that a pin already at the value is not set again.
set held [dict create]
proc force {pin value} {
  if {[dict exists $::held $pin]} {
    if {[dict get $::held $pin] == $value} return
    unset_case_analysis $pin
  }
  set_case_analysis $value $pin
  dict set ::held $pin $value
}

proc release {pins} {
  foreach pin $pins {
    if {[dict exists $::held $pin]} {
      unset_case_analysis $pin
      dict unset ::held $pin
    }
  }
}

proc force_net {net value} {
  force [sta_pin [driver_of $net]] $value
}

proc release_net {net} {
  release [list [sta_pin [driver_of $net]]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_centre {net} {
  inst_centre [[driver_of $net] getInst]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# The net behind buffers and inverters, and whether it is inverted
proc net_root {net} {
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  list $net $inverted
}

# Combinational nets behind the given pins up to registers, macros and the nets in stop, and
# the register outputs where the trace ended
proc fan_in {iterms {stop {}}} {
  set seen [dict create]
  set nets {}
  set sources {}
  set pending $iterms
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[lsearch -exact $stop [$net getName]] >= 0} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend sources $net
      continue
    }
    lappend nets $net
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  list $nets $sources
}

proc one_inst {pattern what} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1301 "$what: [llength $found] instances match $pattern, not 1"
  }
  lindex $found 0
}

proc one_answer {found what} {
  if {[llength $found] != 1} {
    utl::error FLW 1302 "$what: [llength $found] answers, not 1: [lmap item $found {lindex $item 0}]"
  }
  lindex $found 0
}

# COUNTER REGISTERS
set counter_bits [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_counter\\?\[(\d+)\\?\]\.count_q\\?\[(\d+)\\?\]} [$inst getName] -> counter bit]} {
    dict set counter_bits $counter $bit $inst
  }
}
if {[dict size $counter_bits] != 7} {
  utl::error FLW 1303 "found [dict size $counter_bits] counters, not 7"
}
set counters [lsort -integer [dict keys $counter_bits]]
set registers [dict create]
foreach counter $counters {
  if {[dict size [dict get $counter_bits $counter]] != 32} {
    utl::error FLW 1304 "counter $counter has [dict size [dict get $counter_bits $counter]] register bits, not 32"
  }
  dict set registers $counter [lmap bit [lsort -integer [dict keys [dict get $counter_bits $counter]]] {
    dict get $counter_bits $counter $bit
  }]
}

# A count is held at the registers' QN pins.
proc hold_count {counter value} {
  set bit 0
  foreach inst [dict get $::registers $counter] {
    force [register_pin $inst QN] [expr {($value >> $bit) & 1 ? 0 : 1}]
    incr bit
  }
}

proc release_count {counter} {
  release [lmap inst [dict get $::registers $counter] {register_pin $inst QN}]
}

proc next_count {counter} {
  set value 0
  foreach inst [lreverse [dict get $::registers $counter]] {
    set state [sta::pin_sim_logic_value [register_pin $inst D]]
    if {$state ni {0 1}} {
      return X
    }
    set value [expr {$value * 2 + $state}]
  }
  format %08x $value
}

# CLEAR TERM
# The term that forces every counter bit to 0 is found among the nets behind counter 0's next
# state, each net taken at its root behind buffers and inverters: held at one value it must
# clear all 224 bits. The nets behind it qualify too, so the one nearest the registers is
# kept, with the value that clears; its other value lets the counters count.
set d_pins {}
foreach counter $counters {
  foreach inst [dict get $registers $counter] {
    lappend d_pins [register_pin $inst D]
  }
}
lassign [fan_in [lmap inst [dict get $registers 0] {$inst findITerm D}]] nets
set roots [dict create]
foreach net $nets {
  dict set roots [[lindex [net_root $net] 0] getName] 1
}
set found {}
foreach name [dict keys $roots] {
  set net [$block findNet $name]
  if {[driver_of $net] eq ""} continue
  foreach value {0 1} {
    force_net $net $value
    set cleared 0
    foreach pin $d_pins {
      if {[sta::pin_sim_logic_value $pin] eq "0"} { incr cleared }
    }
    release_net $net
    if {$cleared == [llength $d_pins]} {
      lappend found [list $net $value]
    }
  }
}
set nearest {}
foreach item $found {
  set upstream 0
  foreach other $found {
    if {$other eq $item} continue
    set driver [[driver_of [lindex $other 0]] getInst]
    lassign [fan_in [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]] nets sources
    if {[lsearch -exact [lmap net [concat $nets $sources] {$net getName}] [[lindex $item 0] getName]] >= 0} {
      set upstream 1
    }
  }
  if {!$upstream} {
    lappend nearest $item
  }
}
lassign [one_answer $nearest "clear term"] clear_root clear_value
set count_value [expr {!$clear_value}]
puts "clear term: [$clear_root getName] clears the counters at $clear_value"

proc counting {} {
  force_net $::clear_root $::count_value
}

proc clearing {} {
  force_net $::clear_root $::clear_value
}

# COUNTER ENABLE AND INDEX REGISTERS
set enable_register [one_inst {^u_csr\.counter_enable} "counter enable register"]
set index_registers {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend index_registers [one_inst "^u_apb\\.access_index\\\\?\\\[$bit\\\\?\\\]" "access index bit $bit"]
}

proc hold_index {index} {
  set bit 0
  foreach inst $::index_registers {
    force [register_pin $inst QN] [expr {($index >> $bit) & 1 ? 0 : 1}]
    incr bit
  }
}

proc release_index {} {
  release [lmap inst $::index_registers {register_pin $inst QN}]
}

# INCREMENTS
# The registers outside the counter that reach its next state hold the increment. With up to
# eight of them every assignment is tried, and those that add exactly one are kept. A wider
# increment is a lane count: each lane adds one from a common idle value.
proc increment_sources {counter} {
  set own {}
  foreach inst [dict get $::registers $counter] {
    lappend own [[[$inst findITerm QN] getNet] getName]
  }
  lassign [fan_in [lmap inst [dict get $::registers $counter] {$inst findITerm D}] [list [$::clear_root getName]]] nets sources
  set outside {}
  foreach net $sources {
    if {[lsearch -exact $own [$net getName]] < 0} {
      lappend outside [sta_pin [driver_of $net]]
    }
  }
  list $nets $outside
}

proc apply {pins values} {
  foreach pin $pins value $values {
    force $pin $value
  }
}

proc adds_one {counter} {
  hold_count $counter 0
  set zero [next_count $counter]
  hold_count $counter 0x55555555
  set pattern [next_count $counter]
  expr {$zero eq "00000001" && $pattern eq "55555556"}
}

set increments [dict create]
set idle [dict create]
set lanes [dict create]
set cones [dict create]
counting
foreach counter $counters {
  lassign [increment_sources $counter] nets pins
  dict set cones $counter $nets
  set width [llength $pins]
  if {$width == 0} {
    utl::error FLW 1305 "counter $counter: no increment reaches its next state"
  }
  set adding {}
  set holding {}
  if {$width <= 8} {
    for {set assignment 0} {$assignment < (1 << $width)} {incr assignment} {
      set values {}
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend values [expr {($assignment >> $bit) & 1}]
      }
      apply $pins $values
      if {[adds_one $counter]} {
        lappend adding $values
      } else {
        hold_count $counter 0x55555555
        if {[next_count $counter] eq "55555555"} {
          lappend holding $values
        }
      }
    }
  } else {
    foreach value {0 1} {
      apply $pins [lrepeat $width $value]
      hold_count $counter 0x55555555
      if {[next_count $counter] eq "55555555"} {
        lappend holding [lrepeat $width $value]
      }
    }
    set base [lindex [one_answer $holding "counter $counter: idle lane value"] 0]
    for {set lane 0} {$lane < $width} {incr lane} {
      set values [lrepeat $width $base]
      lset values $lane [expr {!$base}]
      apply $pins $values
      if {![adds_one $counter]} {
        utl::error FLW 1306 "counter $counter: lane [get_full_name [lindex $pins $lane]] does not add one"
      }
      lappend adding $values
    }
    apply $pins [lrepeat $width [expr {!$base}]]
    hold_count $counter 0
    if {[next_count $counter] ne [format %08x $width]} {
      utl::error FLW 1307 "counter $counter: $width lanes add [next_count $counter], not $width"
    }
    dict set lanes $counter [list $pins $base]
  }
  if {![llength $adding] || ![llength $holding]} {
    utl::error FLW 1308 "counter $counter: [llength $adding] increments add one, [llength $holding] hold"
  }
  dict set increments $counter [list $pins $adding $holding]
  release $pins
  release_count $counter
  puts "counter $counter: $width increment sources, [llength $adding] assignments add one, [llength $holding] hold"
}

# CLOCK GATES
# Each counter's clock gate is the one whose gated clock reaches its registers through the
# tree's buffers. Its enable, with the clear term idle, is the counter's count condition.
set enables [dict create]
foreach counter $counters {
  set gates {}
  foreach inst [dict get $registers $counter] {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set gate [$driver getInst]
      if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates [$gate getName]
        break
      }
      if {![string match BUF* [[$gate getMaster] getName]] && ![string match CKBUF* [[$gate getMaster] getName]]} break
      set net [[$gate findITerm A] getNet]
    }
  }
  set gates [lsort -unique $gates]
  set gate [$block findInst [lindex [one_answer $gates "counter $counter: clock gate"] 0]]
  dict set enables $counter [[$gate findITerm ENA] getNet]
}

# CARRY OUT
# With one added, a counter passes 0xFFFF_FFFF exactly when every bit is one. The nets behind
# its next state are read with the increment adding one, the clear idle and the count at all
# ones, then with each bit cleared in turn: a net that changes for every bit follows the carry
# out. Synthesis builds the carry chain from the increment, so such nets are idle while nothing
# is added. Of these nets, taken at their roots, the one that drives the most gates is the
# saturation select and is used.
proc carry_scan {counter nets} {
  hold_count $counter 0xffffffff
  set all_ones [lmap net $nets {value_of $net}]
  set changes [lrepeat [llength $nets] 0]
  set steady [lrepeat [llength $nets] 1]
  set bit 0
  foreach inst [dict get $::registers $counter] {
    force [register_pin $inst QN] 1
    set index 0
    foreach net $nets ones $all_ones {
      set value [value_of $net]
      if {$value ni {0 1} || $ones ni {0 1}} {
        lset steady $index 0
      } elseif {$value ne $ones} {
        lset changes $index [expr {[lindex $changes $index] + 1}]
      }
      incr index
    }
    force [register_pin $inst QN] 0
    incr bit
  }
  set found {}
  foreach net $nets ones $all_ones change $changes ok $steady {
    if {$ok && $change == 32} {
      lappend found [list $net $ones]
    }
  }
  return $found
}

# Gates that a net drives, through its buffers and inverters
proc tree_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr loads [tree_loads [[$inst findITerm Y] getNet]]
    } else {
      incr loads
    }
  }
  return $loads
}

# Random counts for the checks below, the same on every run
set seed 1
proc random_word {} {
  set ::seed [expr {($::seed * 1103515245 + 12345) & 0x7fffffff}]
  set high $::seed
  set ::seed [expr {($::seed * 1103515245 + 12345) & 0x7fffffff}]
  expr {(($high << 16) ^ $::seed) & 0xffffffff}
}

proc check_carry {counter net ones full} {
  set failures {}
  set patterns [list 0xffffffff 0xfffffffe 0x7fffffff 0]
  if {$full} {
    for {set bit 1} {$bit < 31} {incr bit} {
      lappend patterns [expr {0xffffffff & ~(1 << $bit)}]
    }
    for {set round 0} {$round < 8} {incr round} {
      lappend patterns [random_word]
    }
  }
  foreach count $patterns {
    hold_count $counter $count
    set expected [expr {$count == 0xffffffff ? $ones : !$ones}]
    if {[value_of $net] ne $expected} {
      lappend failures [format "%08x: %s" $count [value_of $net]]
    }
  }
  return $failures
}

set carries [dict create]
foreach counter $counters {
  lassign [dict get $increments $counter] pins adding holding
  counting
  apply $pins [lindex $adding 0]
  set found [carry_scan $counter [dict get $cones $counter]]
  set roots [dict create]
  foreach item $found {
    lassign $item net ones
    lassign [net_root $net] root inverted
    dict set roots [$root getName] [expr {$ones ^ $inverted}]
  }
  if {![dict size $roots]} {
    utl::error FLW 1309 "counter $counter: no net follows the carry out"
  }
  set best {}
  set best_reach -1
  dict for {name ones} $roots {
    set reach [tree_loads [$block findNet $name]]
    puts "counter $counter: carry candidate $name ([expr {$ones ? "high" : "low"}] when passing) drives $reach gates"
    if {$reach > $best_reach} {
      set best [list [list $name $ones]]
      set best_reach $reach
    } elseif {$reach == $best_reach} {
      lappend best [list $name $ones]
    }
  }
  lassign [one_answer $best "counter $counter: saturation select"] name ones
  set net [$block findNet $name]

  # The first assignment that adds one with every count in the checks, the others at the top
  # and just below it; every idle assignment reads no carry, even at all ones.
  set full 1
  foreach values $adding {
    apply $pins $values
    set failures [check_carry $counter $net $ones $full]
    set full 0
    if {[llength $failures]} {
      utl::error FLW 1310 "counter $counter: $name is not the carry out with increment $values: [lrange $failures 0 3]"
    }
  }
  hold_count $counter 0xffffffff
  foreach values $holding {
    apply $pins $values
    if {[value_of $net] ne [expr {!$ones}]} {
      utl::error FLW 1311 "counter $counter: $name reads [value_of $net] with no increment ($values)"
    }
  }

  # Lane counts: the low five bits and the count of lanes pass 32 only together with every
  # upper bit at one.
  if {[dict exists $lanes $counter]} {
    lassign [dict get $lanes $counter] lane_pins base
    foreach case {{31 1 1} {16 16 1} {17 15 1} {31 16 1} {20 12 1} {30 1 0} {15 16 0} {31 0 0} {0 16 0} {20 11 0}} {
      lassign $case low count passes
      set values {}
      for {set lane 0} {$lane < [llength $lane_pins]} {incr lane} {
        lappend values [expr {$lane < $count ? !$base : $base}]
      }
      apply $lane_pins $values
      foreach upper [list 0x7ffffff 0x7fffffe 0x3ffffff 0] {
        hold_count $counter [expr {(($upper << 5) | $low) & 0xffffffff}]
        set expected [expr {$passes && $upper == 0x7ffffff ? $ones : !$ones}]
        if {[value_of $net] ne $expected} {
          utl::error FLW 1312 "counter $counter: $name reads [value_of $net] for low bits $low, $count lanes, upper bits $upper"
        }
      }
    }
    puts "counter $counter: $name checked on the low five bits and the lane count"
  }

  # The enable counts exactly when an increment is present and counting is on.
  hold_count $counter 0
  force [register_pin $enable_register QN] 0
  apply $pins [lindex $adding 0]
  set with_increment [value_of [dict get $enables $counter]]
  apply $pins [lindex $holding 0]
  set without [value_of [dict get $enables $counter]]
  apply $pins [lindex $adding 0]
  force [register_pin $enable_register QN] 1
  set disabled [value_of [dict get $enables $counter]]
  release [list [register_pin $enable_register QN]]
  if {$with_increment ne "1" || $without ne "0" || $disabled ne "0"} {
    utl::error FLW 1313 "counter $counter: clock gate enable [[dict get $enables $counter] getName] reads $with_increment, $without, $disabled, not 1 0 0"
  }

  release $pins
  release_count $counter
  dict set carries $counter [list $net $ones]
  puts "counter $counter: carry out [$net getName] ([expr {$ones ? "high" : "low"}] when passing), drives $best_reach gates, enable [[dict get $enables $counter] getName]"
}
release_net $clear_root

# READ SNAPSHOT BIT 1
# The register holds its value through feedback logic. The read enable is the root, among the
# roots of the nets within four gates of its D pin, that makes the next state follow the
# register when held idle. The nets behind it qualify too, so the one nearest the register is
# kept.
set snapshot [one_inst {^u_csr\.read_snapshot\\?\[1\\?\]} "read snapshot bit 1"]
set snapshot_pin [register_pin $snapshot D]
set own_output [[$snapshot findITerm QN] getNet]
proc follows_register {} {
  set pin [register_pin $::snapshot QN]
  force $pin 0
  set high [sta::pin_sim_logic_value $::snapshot_pin]
  force $pin 1
  set low [sta::pin_sim_logic_value $::snapshot_pin]
  release [list $pin]
  expr {$high eq "1" && $low eq "0"}
}
set level [list [[$snapshot findITerm D] getNet]]
set roots [dict create]
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $level {
    set root [lindex [net_root $net] 0]
    if {[$root getName] ne [$own_output getName]} {
      dict set roots [$root getName] $root
    }
    set driver [driver_of $net]
    if {$driver eq "" || [is_register [$driver getInst]]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend next [$input getNet]
      }
    }
  }
  set level $next
}
set found {}
dict for {name root} $roots {
  if {[driver_of $root] eq ""} continue
  foreach value {0 1} {
    force_net $root $value
    if {[follows_register]} {
      lappend found [list $root $value]
    }
    release_net $root
  }
}
set nearest {}
foreach item $found {
  set upstream 0
  foreach other $found {
    if {$other eq $item} continue
    set driver [[driver_of [lindex $other 0]] getInst]
    lassign [fan_in [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]] nets sources
    if {[lsearch -exact [lmap net [concat $nets $sources] {$net getName}] [[lindex $item 0] getName]] >= 0} {
      set upstream 1
    }
  }
  if {!$upstream} {
    lappend nearest $item
  }
}
lassign [one_answer $nearest "read snapshot enable"] read_enable idle_value
set read_value [expr {!$idle_value}]
set read_data [[$snapshot findITerm D] getNet]
force_net $read_enable $read_value

# STATUS reads 0 in this bit before the ECO.
hold_index 2
if {[sta::pin_sim_logic_value $snapshot_pin] ne "0"} {
  utl::error FLW 1314 "read snapshot bit 1 reads [sta::pin_sim_logic_value $snapshot_pin] for STATUS, not 0"
}
release_index
release_net $read_enable
puts "read snapshot bit 1: enable [$read_enable getName] acts at $read_value, next state on [$read_data getName]"

# INDEX DECODE
# The net behind the read snapshot that is set by index 2 alone, or clear by it alone
set snapshots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.read_snapshot\\?\[\d+\\?\]} [$inst getName]]} {
    lappend snapshots [$inst findITerm D]
  }
}
lassign [fan_in $snapshots] nets
set found [dict create]
set rows {}
for {set index 0} {$index < 16} {incr index} {
  hold_index $index
  lappend rows [lmap net $nets {value_of $net}]
}
release_index
set column 0
foreach net $nets {
  set values [join [lmap row $rows {lindex $row $column}] ""]
  set high [expr {$values eq "0010000000000000" ? 1 : $values eq "1101111111111111" ? 0 : ""}]
  if {$high ne ""} {
    lassign [net_root $net] root inverted
    dict set found [$root getName] [list $root [expr {$high ^ $inverted}]]
  }
  incr column
}
lassign [one_answer [dict values $found] "STATUS index decode"] index_decode decode_high
puts "STATUS decode: [$index_decode getName] ([expr {$decode_high ? "high" : "low"}] for index 2)"

# SPARES
# An island's spare is free while every input sits on the net of the island's tie cell.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> island kind copy]} continue
  set tie [$block findInst spare_${island}_tie]
  if {$tie eq "NULL" || [set tie_iterm [lindex [lmap iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]] eq "" || [$tie_iterm getNet] eq "NULL"} {
    utl::error FLW 1315 "spare [$inst getName] has no tie cell spare_${island}_tie with an output net"
  }
  set tie_net [$tie_iterm getNet]
  set free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst] && $pin ne "D"} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$tie_net getName]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind $inst
  }
}
foreach kind {SDFHx1 INVx2 NAND2x2 NOR2x2 AOI22x1 OAI22x1 AO22x2} {
  if {![dict exists $spares $kind]} {
    utl::error FLW 1316 "no free spare $kind"
  }
}
puts "free spares: [join [lmap kind [lsort [dict keys $spares]] {format "%s %d" $kind [llength [dict get $spares $kind]]}] {, }]"

set ::used {}
set ::distances {}
proc take_spare {kind points purpose} {
  lassign [mean_point $points] x y
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $kind] {
    if {[lsearch -exact $::used [$inst getName]] >= 0} continue
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1317 "no free spare $kind left for $purpose"
  }
  lappend ::used [$best getName]
  lappend ::distances [list [$best getName] $purpose $best_distance]
  return $best
}

# CONNECTIONS
# Every net that gains or loses a pin is changed, and loses its wiring at the end. Spares and
# tie nets are kept from repair, so that mark is lifted while a pin moves.
set ::changed [dict create]
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    dict set ::changed [$old getName] 1
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $touch
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 1318 "cannot make net $name"
  }
  return $net
}

# A spare gate with its inputs in pin order and a new output net
proc use_gate {inst inputs name} {
  set pins [lsort [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getMTerm] getName
  }]]
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 1319 "[$inst getName] has inputs $pins, [llength $inputs] nets given"
  }
  foreach pin $pins net $inputs {
    move_pin [$inst findITerm $pin] $net
  }
  set output [new_net $name]
  move_pin [$inst findITerm Y] $output
  return $output
}

proc flop_output {inst name} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    move_pin $iterm [new_net $name]
  }
  return [$iterm getNet]
}

# REVISION
# The read multiplexer's input moves from each revision tie whose value differs from the new
# revision to the net of the tie of the other polarity placed beside it, which has no load in
# the base.
set revision 0x02
source $::env(PROJECT_FLOW)/common/revision_ties.tcl
set revision_nets {}
dict for {bit entry} [revision_ties $block] {
  lassign $entry tie load
  set current [string match TIEHI* [[$tie getMaster] getName]]
  set wanted [expr {($revision >> $bit) & 1}]
  if {$current == $wanted} continue
  set partner [one_inst "^revision_partner_$bit\$" "revision partner of bit $bit"]
  if {[string match TIEHI* [[$partner getMaster] getName]] != $wanted} {
    utl::error FLW 1320 "revision_partner_$bit ([[$partner getMaster] getName]) does not hold $wanted"
  }
  set output [lindex [lmap iterm [$partner getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    utl::error FLW 1321 "revision_partner_$bit does not drive a net of its own without a load"
  }
  move_pin $load $net
  lappend revision_nets $net
  puts "revision bit $bit: [[$load getInst] getName]/[[$load getMTerm] getName] from [$tie getName] to revision_partner_$bit"
}

# OVERFLOW REGISTERS
# Four group registers, each 1 while no counter of its group passed at the last edge (counters
# in pairs in the order found, the wrapped-lane counter, whose increment is a count of lanes,
# alone), and the flag. Each carry meets one gate on its way: OAI22 (pass or pass) and enable
# for a pair, NAND2 of enable and pass for the wrapped-lane counter, where the enable is
# counting on with no clear, NOR2 of the counter enable register's QN and the clear term.
set wrapped [one_answer [dict keys $lanes] "wrapped-lane counter"]
set others [lmap counter $counters {
  if {$counter == $wrapped} continue
  set counter
}]
if {[llength $others] != 6} {
  utl::error FLW 1322 "[llength $others] counters besides the wrapped-lane counter, not 6"
}
set groups {}
foreach {first second} $others {
  lappend groups [list $first $second]
}
lappend groups [list $wrapped]

# Both polarities of a net; an inverter spare where the database has none
proc complement {net name points} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set inverter [take_spare INVx2 [concat [list [driver_centre $net]] $points] $name]
  use_gate $inverter [list $net] eco2_$name
}

# Carry outputs high when passing
set passes [dict create]
foreach counter $counters {
  lassign [dict get $carries $counter] net ones
  if {!$ones} {
    set net [complement $net carry_$counter [list [driver_centre $net]]]
  }
  dict set passes $counter $net
}

# The first gate of each group, nearest its carries, and its register, nearest that gate
set group_gates {}
set group_flops {}
foreach group $groups {
  set points [lmap counter $group {driver_centre [dict get $passes $counter]}]
  if {[llength $group] == 2} {
    lappend group_gates [take_spare OAI22x1 $points "pass of counters [join $group { and }]"]
  } else {
    lappend group_gates [take_spare NAND2x2 $points "pass of counter $group"]
  }
  lappend group_flops [take_spare SDFHx1 [list [inst_centre [lindex $group_gates end]]] \
    "group register [llength $group_flops] (counter[expr {[llength $group] > 1 ? "s" : ""}] [join $group { and }])"]
}
set flag_flop [take_spare SDFHx1 [concat [lmap flop $group_flops {inst_centre $flop}] [list [inst_centre $snapshot]]] "overflow flag"]

if {$clear_value} {
  set clear_high $clear_root
  set no_clear [complement $clear_root no_clear [list [inst_centre $flag_flop]]]
} else {
  set no_clear $clear_root
  set clear_high [complement $clear_root clear [list [inst_centre $flag_flop]]]
}

# OVERFLOW ENABLE
# Counting on and no clear: NOR2 of the counter enable register's QN and the clear term
set enable_low [[$enable_register findITerm QN] getNet]
if {$enable_low eq "NULL"} {
  utl::error FLW 1327 "the counter enable register's QN drives no net"
}
set gate [take_spare NOR2x2 [concat [list [driver_centre $enable_low] [driver_centre $clear_high]] \
  [lmap gate $group_gates {inst_centre $gate}]] "overflow enable"]
set overflow_enable [use_gate $gate [list $enable_low $clear_high] eco2_overflow_enable]

# GROUP REGISTERS
set group_low {}
set index 0
foreach group $groups gate $group_gates flop $group_flops {
  if {[llength $group] == 2} {
    lassign $group first second
    set next [use_gate $gate [list [dict get $passes $first] [dict get $passes $second] $overflow_enable $overflow_enable] \
      eco2_overflow_none_next_$index]
  } else {
    set next [use_gate $gate [list $overflow_enable [dict get $passes $group]] eco2_overflow_none_next_$index]
  }
  move_pin [$flop findITerm D] $next
  lappend group_low [flop_output $flop eco2_overflow_pass_$index]
  incr index
}

# OVERFLOW FLAG
# D = no clear & (flag | pass of any group) = !((flag_n & no group passed) | clear), with no
# group passed = !NAND2(NOR2(pass 0, pass 1), NOR2(pass 2, pass 3)). The group registers' QN
# pins give each group's pass.
set flag_low [flop_output $flag_flop eco2_overflow_flag_n]
set halves {}
set half_points {}
foreach {first second} $group_low {first_flop second_flop} $group_flops {
  set gate [take_spare NOR2x2 [list [inst_centre $first_flop] [inst_centre $second_flop] [inst_centre $flag_flop]] \
    "no pass in group registers [expr {2 * [llength $halves]}] and [expr {2 * [llength $halves] + 1}]"]
  lappend halves [use_gate $gate [list $first $second] eco2_overflow_none_[llength $halves]]
  lappend half_points [inst_centre $gate]
}
set gate [take_spare NAND2x2 [concat $half_points [list [inst_centre $flag_flop]]] "pass of any group"]
set any_pass [use_gate $gate $halves eco2_overflow_any]
set gate [take_spare INVx2 [list [inst_centre $gate] [inst_centre $flag_flop]] "pass of no group"]
set no_pass [use_gate $gate [list $any_pass] eco2_overflow_no_pass]
set gate [take_spare AOI22x1 [list [inst_centre $gate] [inst_centre $flag_flop] [driver_centre $clear_high]] "overflow flag next state"]
set flag_next [use_gate $gate [list $flag_low $no_pass $clear_high $clear_high] eco2_overflow_flag_next]
move_pin [$flag_flop findITerm D] $flag_next

# STATUS BIT 1
# The next state becomes next | (enable & index 2 & flag). It is 0 for STATUS, so the flag is
# read there, and nothing changes for any other index or while the register holds.
if {$decode_high} {
  set not_status [complement $index_decode not_status [list [inst_centre $snapshot]]]
} else {
  set not_status $index_decode
}
if {$read_value} {
  set enable_high $read_enable
} else {
  set enable_high [complement $read_enable read_enable [list [inst_centre $snapshot]]]
}
set gate [take_spare NOR2x2 [list [driver_centre $not_status] [inst_centre $flag_flop] [inst_centre $snapshot]] "STATUS flag select"]
set status_flag [use_gate $gate [list $not_status $flag_low] eco2_status_flag]
set gate [take_spare AO22x2 [list [driver_centre $read_data] [driver_centre $enable_high] [inst_centre $snapshot]] "read snapshot bit 1 next state"]
set status_data [use_gate $gate [list $read_data $read_data $enable_high $status_flag] eco2_read_next_1]
move_pin [$snapshot findITerm D] $status_data

# SPARES USED
foreach entry $distances {
  lassign $entry name purpose distance
  puts [format "spare %-24s %-44s %6s um from its inputs and loads" $name $purpose [microns $distance]]
}
puts "spares used: [llength $distances]"

# CHECKS
# The new logic is read back by case analysis on the edited database.
set flag_pin [register_pin $flag_flop D]
proc expect {pin value what} {
  set read [sta::pin_sim_logic_value $pin]
  if {$read ne $value} {
    utl::error FLW 1323 "$what: [get_full_name $pin] reads $read, not $value"
  }
}

# Each counter's pass clears its group register's next state and no other, with the other
# counters at zero.
set group_pins [lmap flop $group_flops {register_pin $flop D}]
proc group_of {counter} {
  set index 0
  foreach group $::groups {
    if {[lsearch -exact $group $counter] >= 0} { return $index }
    incr index
  }
  utl::error FLW 1328 "counter $counter is in no group"
}
proc expect_groups {passing what} {
  set index 0
  foreach pin $::group_pins {
    expect $pin [expr {$index == $passing ? 0 : 1}] "$what, group register $index"
    incr index
  }
}
force [register_pin $enable_register QN] 0
foreach counter $counters {
  hold_count $counter 0
}
foreach counter $counters {
  lassign [dict get $increments $counter] pins adding holding
  counting
  apply $pins [lindex $adding 0]
  hold_count $counter 0xffffffff
  expect_groups [group_of $counter] "counter $counter passing"
  hold_count $counter 0xfffffffe
  expect_groups -1 "counter $counter one below all ones"
  hold_count $counter 0xffffffff
  apply $pins [lindex $holding 0]
  expect_groups -1 "counter $counter at all ones without increment"
  apply $pins [lindex $adding 0]
  clearing
  expect_groups -1 "counter $counter passing during a clear"
  counting
  force [register_pin $enable_register QN] 1
  expect_groups -1 "counter $counter passing with counting off"
  force [register_pin $enable_register QN] 0
  hold_count $counter 0
  release $pins
}
foreach counter $counters {
  release_count $counter
}
release [list [register_pin $enable_register QN]]

# Overflow flag: set by a pass in any group, kept, cleared by the clear term
set group_outputs [lmap flop $group_flops {register_pin $flop QN}]
foreach clear {0 1} {
  foreach flag {0 1} {
    for {set passed 0} {$passed < 16} {incr passed} {
      if {$clear} { clearing } else { counting }
      force [register_pin $flag_flop QN] [expr {!$flag}]
      set bit 0
      foreach pin $group_outputs {
        force $pin [expr {($passed >> $bit) & 1}]
        incr bit
      }
      expect $flag_pin [expr {!$clear && ($flag || $passed)}] \
        "flag with clear $clear, flag $flag, groups passed [format %04b $passed]"
    }
  }
}
release $group_outputs

# Read snapshot: STATUS shows the flag in bit 1, other indexes ignore it, and ID reads the new
# revision.
force_net $read_enable $read_value
hold_index 2
foreach flag {0 1} {
  force [register_pin $flag_flop QN] [expr {!$flag}]
  expect $snapshot_pin $flag "STATUS with flag $flag"
}
for {set index 0} {$index < 16} {incr index} {
  if {$index == 2} continue
  hold_index $index
  force [register_pin $flag_flop QN] 1
  set without [sta::pin_sim_logic_value $snapshot_pin]
  force [register_pin $flag_flop QN] 0
  set with [sta::pin_sim_logic_value $snapshot_pin]
  if {$with ne $without} {
    utl::error FLW 1324 "index $index: read snapshot bit 1 reads $with with the flag, $without without"
  }
}
release [list [register_pin $flag_flop QN]]
hold_index 0
set id_low 0
for {set bit 7} {$bit >= 0} {incr bit -1} {
  set inst [one_inst "^u_csr\\.read_snapshot\\\\?\\\[$bit\\\\?\\\]" "read snapshot bit $bit"]
  set value [sta::pin_sim_logic_value [register_pin $inst D]]
  if {$value ni {0 1}} {
    utl::error FLW 1325 "ID bit $bit reads $value"
  }
  set id_low [expr {$id_low * 2 + $value}]
}
if {$id_low != $revision} {
  utl::error FLW 1326 [format "ID register reads revision 0x%02x, not 0x%02x" $id_low $revision]
}
release_index
release [dict keys $held]
puts [format "checks passed: each counter's pass reaches its group register alone, the flag holds and clears, STATUS bit 1 reads the flag, revision 0x%02x" $id_low]

# TIMING OF THE PLACEMENT TRIAL
set new_nets [lsort [lmap name [dict keys $changed] {
  if {![string match eco2_* $name]} continue
  set name
}]]
if {$trial} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(PROJECT_FLOW)/sgu_top/layer_rc.tcl
  estimate_parasitics -placement
  foreach name $new_nets {
    puts "NEW NET $name"
    report_checks -path_delay max -corner slow -through [get_nets $name] -fields {slew cap fanout} -digits 2
    report_checks -path_delay min -corner fast -through [get_nets $name] -fields {slew cap fanout} -digits 2
  }
  puts "SUMMARY"
  foreach name $new_nets {
    set slacks {}
    foreach {delay corner} {max slow min fast} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $name]]
      lappend slacks [expr {[llength $ends] ? [sta::format_time [[lindex $ends 0] slack] 2] : "none"}]
    }
    puts [format "%-28s setup %8s  hold %8s" $name {*}$slacks]
  }
}

# WIRING OF CHANGED NETS
set listed {}
set dropped {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend listed $name
  } else {
    lappend dropped $name
  }
}
puts "changed nets: [llength $listed] to route, [llength $dropped] left with one pin ([join $dropped { }])"

write_def $::env(ECO_DEF)
set channel [open $::env(ECO_CHANGED_NETS) w]
puts $channel [join $listed \n]
close $channel
