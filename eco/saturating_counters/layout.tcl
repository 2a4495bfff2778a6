# LIBRARIES AND DATABASE
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
foreach lib $::env(TYPICAL_LIB_FILES) { read_liberty -corner typical $lib }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW)/sgu_top/layer_rc.tcl

define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_spef -corner typical $spef
}

proc read_constraints {} {
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
  set_propagated_clock [all_clocks]
}

proc report_slack {title} {
  puts "$title"
  report_worst_slack -max -digits 2
  report_tns -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
  puts "setup violating endpoints: [sta::endpoint_violation_count max]"
  puts "hold violating endpoints: [sta::endpoint_violation_count min]"
}

extract_and_read $::env(ECO_DIR)/eco_before.spef
read_constraints
report_slack "BEFORE ECO"

# COUNTER REGISTERS
# Registers keep their RTL names through synthesis and layout: u_csr.g_counter[K].count_q[B],
# with the brackets escaped in the database.
set counter_bits [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_csr\.g_counter\\\[(\d+)\\\]\.count_q\\\[(\d+)\\\]} [$inst getName] - counter bit]} {
    dict set counter_bits $counter $bit $inst
  }
}
if {[dict size $counter_bits] != 7} {
  utl::error FLW 1101 "found [dict size $counter_bits] counters, not 7"
}
dict for {counter bits} $counter_bits {
  if {[dict size $bits] != 32} {
    utl::error FLW 1102 "counter $counter has [dict size $bits] register bits, not 32"
  }
}

proc sta_pin {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1103 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# The net behind buffers and inverters
proc net_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# CLEAR TERM
# The synthesized next state of each counter bit is zero while the clear or the reset acts, and
# that term has no name of its own. It is found as the one net, among the inputs of a counter
# bit's next-state gate traced back through buffers and inverters, that forces the next state of
# all 224 counter bits to 0 when held at 1.
set d_pins {}
dict for {counter bits} $counter_bits {
  dict for {bit inst} $bits {
    lappend d_pins [sta_pin $inst D]
  }
}
set sample [dict get $counter_bits 0 1]
set sample_gate ""
foreach iterm [[pin_net $sample D] getITerms] {
  if {[$iterm isOutputSignal]} { set sample_gate [$iterm getInst] }
}
set clear_net ""
foreach iterm [$sample_gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set candidate [net_root [$iterm getNet]]
  set driver_pin ""
  foreach term [$candidate getITerms] {
    if {[$term isOutputSignal]} { set driver_pin [sta_pin [$term getInst] [[$term getMTerm] getName]] }
  }
  if {$driver_pin eq ""} continue
  set_case_analysis 1 $driver_pin
  set zeros 0
  foreach pin $d_pins {
    if {[sta::pin_sim_logic_value $pin] eq "0"} { incr zeros }
  }
  unset_case_analysis $driver_pin
  puts "clear term candidate [$candidate getName]: $zeros of [llength $d_pins] next states at 0"
  if {$zeros == [llength $d_pins]} {
    set clear_net $candidate
    break
  }
}
if {$clear_net eq ""} {
  utl::error FLW 1104 "no net forces every counter bit to 0"
}
puts "clear term: [$clear_net getName]"

# SATURATION LOGIC
# A counter passes the top exactly when its bits from bit L up are all ones and its next-state
# bit L reads 0 without a clear, where L is the lowest bit above the widest increment: bit 0 for
# the +1 counters, bit 5 for WRAPPED_LANES, which adds up to 16. The register bits drive only QN,
# so the all-ones term is a NOR of QN. The detected overflow is ORed into the next state of
# every bit, ahead of its D pin. Next-state bit L comes late from the adder, so it joins last,
# in one NOR for each group of nearby registers, with the early all-ones and no-clear term.
set low_bit {0 0 1 0 2 0 3 0 4 0 5 0 6 5}
set or_cells {5 OR5x1_ASAP7_75t_L 4 OR4x1_ASAP7_75t_L 3 OR3x1_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L}
set nor_cells {3 NOR3x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L}
set nand_cells {3 NAND3x1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L}
set quarter_cell NOR2x2_ASAP7_75t_L
# The ready term and bit L cross the whole counter, whose registers can lie 240 um apart.
set buffer_cell BUFx12f_ASAP7_75t_L
set ready_buffer_cell BUFx12f_ASAP7_75t_L
set groups_per_counter 4
# A bit whose next state has less setup slack than this before the ECO gets the SLVT OR.
set bit_cell OR2x2_ASAP7_75t_L
set fast_bit_cell OR2x2_ASAP7_75t_SL
set fast_bit_slack 80

set before [dict create]
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
remove_fillers
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set ::new_cells {}
proc new_cell {master name inputs output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1105 "cannot make $name of $master"
  }
  set pins [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]
  foreach pin [lsort $pins] net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
  }]
  [$inst findITerm [lindex $out 0]] connect $output
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 1106 "cannot make net $name"
  }
  return $net
}

# One gate a group of at most WIDTH nets, from CELLS by group size, in groups of near-equal size
proc reduce {prefix nets cells width} {
  set groups [expr {([llength $nets] + $width - 1) / $width}]
  set outputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set take [expr {([llength $nets] + $groups - $group - 1) / ($groups - $group)}]
    set inputs [lrange $nets 0 [expr {$take - 1}]]
    set nets [lrange $nets $take end]
    if {$take < 2} {
      utl::error FLW 1109 "$prefix: a group of one"
    }
    set output [new_net ${prefix}_$group]
    new_cell [dict get $cells $take] ${prefix}_gate_$group $inputs $output
    lappend outputs $output
  }
  return $outputs
}

# Each new cell is placed near what it serves: the OR ahead of a D pin on its register, an OR of
# register outputs at the mean of those registers, and the rest of a counter's logic at the mean
# of its 32 registers, but for each group's NOR, at the mean of the group's registers.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

foreach {counter low} $low_bit {
  set bits [dict get $counter_bits $counter]
  set registers [dict values $bits]
  set centre [mean_centre $registers]
  set prefix eco1_counter${counter}

  set ones_n {}
  for {set bit $low} {$bit < 32} {incr bit} {
    lappend ones_n [pin_net [dict get $bits $bit] QN]
  }
  set first_cell [llength $::new_cells]
  set ones [concat [reduce ${prefix}_ones $ones_n $or_cells 5] [list $clear_net]]
  foreach inst [lrange $::new_cells $first_cell end] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach peer [[$iterm getNet] getITerms] {
        if {[$peer isOutputSignal]} { lappend inputs [$peer getInst] }
      }
    }
    place_at $inst [mean_centre $inputs]
  }

  set first_cell [llength $::new_cells]
  set terms [reduce ${prefix}_term $ones $nor_cells 3]
  if {[llength $terms] > 3} {
    utl::error FLW 1107 "counter $counter: [llength $terms] terms for the final NAND"
  }
  set not_ready_local [new_net ${prefix}_not_ready_local]
  new_cell [dict get $nand_cells [llength $terms]] ${prefix}_ready_gate $terms $not_ready_local
  set not_ready [new_net ${prefix}_not_ready]
  new_cell $ready_buffer_cell ${prefix}_ready_buffer [list $not_ready_local] $not_ready
  foreach inst [lrange $::new_cells $first_cell end] {
    place_at $inst $centre
  }
  set low_next_state [pin_net [dict get $bits $low] D]

  # Groups: four clusters of the registers by place, from the farthest points
  set points [lmap {bit inst} $bits {list $bit {*}[inst_centre $inst]}]
  set seeds [list [lrange [lindex [lsort -integer -decreasing -index 3 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 1] - [lindex $centre 0]) + abs([lindex $point 2] - [lindex $centre 1])}]
  }]] 0] 1 2]]
  while {[llength $seeds] < $groups_per_counter} {
    set farthest [lindex [lsort -integer -decreasing -index 3 [lmap point $points {
      set near [tcl::mathfunc::min {*}[lmap seed $seeds {
        expr {abs([lindex $point 1] - [lindex $seed 0]) + abs([lindex $point 2] - [lindex $seed 1])}
      }]]
      list {*}$point $near
    }]] 0]
    lappend seeds [lrange $farthest 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [dict create]
    foreach point $points {
      set best 0
      set best_distance ""
      set index 0
      foreach seed $seeds {
        set distance [expr {abs([lindex $point 1] - [lindex $seed 0]) + abs([lindex $point 2] - [lindex $seed 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      dict lappend members $best [lindex $point 0]
    }
    set seeds [lmap index [lsort -integer [dict keys $members]] {
      mean_centre [lmap bit [dict get $members $index] {dict get $bits $bit}]
    }]
  }
  set quarters [lmap index [lsort -integer [dict keys $members]] {dict get $members $index}]

  # The adder's bit L reaches the groups through a buffer of its own at its driver.
  set low_driver ""
  foreach iterm [$low_next_state getITerms] {
    if {[$iterm isOutputSignal]} { set low_driver [$iterm getInst] }
  }
  set low_copy [new_net ${prefix}_low_next_state]
  set buffer [new_cell $buffer_cell ${prefix}_low_buffer [list $low_next_state] $low_copy]
  place_at $buffer [inst_centre $low_driver]

  set quarter 0
  foreach quarter_bits $quarters {
    set quarter_net [new_net ${prefix}_overflow_$quarter]
    set gate [new_cell $quarter_cell ${prefix}_overflow_gate_$quarter [list $not_ready $low_copy] $quarter_net]
    place_at $gate [mean_centre [lmap bit $quarter_bits {dict get $bits $bit}]]
    foreach bit $quarter_bits {
      set inst [dict get $bits $bit]
      set cell $bit_cell
      if {[get_property [sta_pin $inst D] slack_max] < $fast_bit_slack} {
        set cell $fast_bit_cell
      }
      set d_iterm [$inst findITerm D]
      set next_state [$d_iterm getNet]
      set held [new_net ${prefix}_next_$bit]
      $d_iterm disconnect
      $d_iterm connect $held
      set hold [new_cell $cell ${prefix}_hold_$bit [list $next_state $quarter_net] $held]
      place_at $hold [inst_centre $inst]
    }
    incr quarter
  }
  puts "counter $counter: overflow from bit $low up, [llength $terms] terms"
}
puts "cells added: [llength $::new_cells]"

# PLACEMENT
# Only new cells move, to the nearest free sites.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set moved_before [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set moved_before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved_before $name] && [dict get $moved_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 1108 "$moved cells of the start database moved"
}

# ROUTING
global_route -start_incremental
set touched {}
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend touched [$net getName]
  }
}
set touched [lsort -unique $touched]
puts "nets rerouted: [llength $touched]"
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# FILL AND SUPPLIES
filler_placement $fill_masters
global_connect
check_placement

# RESULT
extract_and_read $::env(ECO_DIR)/eco_after.spef
read_constraints
report_slack "AFTER ECO"
report_checks -path_delay max -corner slow -through [get_pins eco1_*/Y] -format end -group_path_count 10 -digits 2
report_checks -path_delay min -corner fast -through [get_pins eco1_*/Y] -format end -group_path_count 10 -digits 2

write_db $::env(ECO_DIR)/5_route.odb
write_sdc $::env(ECO_DIR)/5_route.sdc
