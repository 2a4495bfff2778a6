# LIBRARIES AND DATABASE
# One corner a session, with the partition's own view of that corner. Every library but the
# kit's SRAMs, which have a single view, must be of the corner, or the figures would mix corners.
set corner $::env(CORNER)
set corner_tags [dict create slow {_SS_ _slow} fast {_FF_ _fast}]
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF)

proc fail {message} {
  puts "CLOCK ARRIVAL FAIL: $message"
  exit 1
}

set partition_master sgu_partition
set sram_master fakeram7_64x256
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
  set library [$iterator next]
  set name [$library name]
  if {[string match fakeram* $name]} continue
  set tagged 0
  foreach tag [dict get $corner_tags $corner] {
    if {[string first $tag $name] >= 0} {
      set tagged 1
    }
  }
  if {!$tagged} {
    fail "library $name is not of the $corner corner"
  }
}
$iterator finish
set partition_view [get_lib_cells -quiet */$partition_master]
if {[llength $partition_view] != 1} {
  fail "no single timing view of $partition_master among the libraries ([llength $partition_view] found)"
}

# CONSTRAINTS
# As sign-off reads them: the mode set, the tree built, the parasitics read again afterwards
# because a load set after them is otherwise timed wrongly.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clock_name $::env(PORT_CLOCK)
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  fail "the constraints define no clock $clock_name"
}
set input_ports [get_ports -quiet $::env(PORTS) -filter "direction == input"]
set output_ports [get_ports -quiet $::env(PORTS) -filter "direction == output"]

# The reference pin of the port budgets is read back from the constraints as the timer holds
# them. Every input port must have a min input delay with one.
set facts [open $::env(FACTS) w]
proc emit {args} {
  puts $::facts [join $args \t]
}
set effective [file rootname $::env(FACTS)].sdc
write_sdc -no_timestamp $effective
set references {}
set stream [open $effective]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_input_delay .*-min .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} $line -> pin port]} {
    dict set references $port $pin
  }
}
close $stream
set reference_names {}
foreach port $input_ports {
  if {![dict exists $references [get_full_name $port]]} {
    fail "input port [get_full_name $port] has no min input delay with a reference pin"
  }
  lappend reference_names [dict get $references [get_full_name $port]]
}
set reference_names [lsort -unique $reference_names]
if {[llength $reference_names] != 1} {
  fail "the input ports have [llength $reference_names] reference pins, not one"
}
set reference [get_pins [lindex $reference_names 0]]

# ARRIVALS
# Early and late are the rising edge's, both derated. Midway between them is the arrival that
# sign-off's mean takes.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# The clock path from the port to the pin, root first.
proc clock_path {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock path to [get_full_name $pin]"
  }
  lreverse [$path pins]
}

# REGISTERS
# The registers of the clock as sign-off counts them: rising edge, neither a block (partition or
# SRAM) nor a cell that drives a clock (clock gates). The timer calls the SRAM no macro, so
# blocks are told by their masters in the database.
set block [ord::get_db_block]
proc is_block {cell} {
  [[$::block findInst [get_full_name $cell]] getMaster] isBlock
}

set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[is_block $cell]} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} continue
  dict set registers [get_full_name $cell] $pin
}

# Registers are found as port_skew.tcl finds port registers: from each net through the logic
# up to the first register's D pin (forward) or output (backward), stopping at clock gates,
# macros and blocks. With buffers_only the walk passes buffers and nothing else.
proc stops_walk {cell} {
  set lib_cell [get_property $cell ref_name]
  expr {[string match ICG* $lib_cell] || [is_block $cell] || [get_property $cell is_hierarchical]}
}

proc walk {nets forward buffers_only} {
  set found {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set direction [expr {$forward ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $::registers $name]} {
        if {!$forward || [get_property $pin lib_pin_name] eq "D"} {
          dict set found $name [dict get $::registers $name]
        }
        continue
      }
      if {[stops_walk $cell]} continue
      if {$buffers_only && ![[get_lib_cells -of_objects $cell] is_buffer]} continue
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

proc port_nets {ports} {
  set nets {}
  foreach port $ports {
    lappend nets [get_nets -of_objects $port]
  }
  return $nets
}

set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set partition_nets {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend partition_nets $net
    }
  }
}

set input_registers [walk [port_nets $input_ports] 1 0]
set output_registers [walk [port_nets $output_ports] 0 0]
set port_registers [dict merge $input_registers $output_registers]
set buffered_registers [dict merge [walk [port_nets $input_ports] 1 1] [walk [port_nets $output_ports] 0 1]]
set boundary_registers [walk $partition_nets 1 0]
set buffered_boundary [walk $partition_nets 1 1]

set partition_pins {}
foreach partition $partitions {
  dict set partition_pins [get_full_name $partition] [get_pins [get_full_name $partition]/clk]
}
set sram_pins {}
foreach sram $srams {
  dict set sram_pins [get_full_name $sram] [get_pins [get_full_name $sram]/clk]
}

set groups [dict create \
  registers $registers \
  port_registers $port_registers \
  input_registers $input_registers \
  output_registers $output_registers \
  port_registers_buffered $buffered_registers \
  boundary_registers $boundary_registers \
  boundary_registers_buffered $buffered_boundary \
  partition_pins $partition_pins \
  sram_pins $sram_pins]
foreach group {registers partition_pins sram_pins port_registers input_registers output_registers
    port_registers_buffered boundary_registers boundary_registers_buffered} {
  if {[dict size [dict get $groups $group]] == 0} {
    fail "group $group is empty"
  }
}

# INSERTION DELAY
# group lines: count, then min, mean and max of the midway, early and late arrivals.
set mean [expr {[tcl::mathop::+ {*}[lmap pin [dict values $registers] {lindex [arrival $pin] 2}]] / [dict size $registers]}]
emit corner $corner
emit mean $clock_name [format %.2f $mean]
dict for {group pins} $groups {
  set columns {}
  foreach side {0 1 2} {
    set values [lmap pin [dict values $pins] {lindex [arrival $pin] $side}]
    lappend columns [format %.2f [tcl::mathfunc::min {*}$values]] \
      [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
      [format %.2f [tcl::mathfunc::max {*}$values]]
  }
  emit group $group [dict size $pins] {*}[lrange $columns 6 8] {*}[lrange $columns 0 2] {*}[lrange $columns 3 5]
  puts [format "%-28s %6d  mid %s" $group [dict size $pins] [lrange $columns 6 8]]
}
foreach group {partition_pins sram_pins} {
  dict for {name pin} [dict get $groups $group] {
    lassign [arrival $pin] early late middle
    emit pin $group [get_full_name $pin] [format %.2f $early] [format %.2f $late] [format %.2f $middle]
  }
}
lassign [arrival $reference] early late middle
emit pin reference [get_full_name $reference] [format %.2f $early] [format %.2f $late] [format %.2f $middle]

# PARTITION INSERTION DELAY
# The view carries the partition's own tree as min and max clock tree path arcs on its clock
# pin. The timer keeps them out of the graph, so the tables are read from the Liberty file and
# looked up at the rising slew on each partition's pin.
proc clock_tree_tables {file master} {
  set stream [open $file]
  set library [read $stream]
  close $stream
  if {![regexp -indices "cell *\\(\"?$master\"?\\)" $library cell_at]} {
    fail "$file holds no cell $master"
  }
  set text [string range $library [lindex $cell_at 1] end]
  if {![regexp -indices {pin *\("?clk"?\)} $text pin_at]} {
    fail "$file: $master has no clk pin"
  }
  set pin_text [string range $text [lindex $pin_at 1] end]
  set tables {}
  foreach kind {min max} {
    if {![regexp "timing_type *: *${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\[^v\]*values\\(\"(\[^\"\]+)\"" \
        $pin_text -> template values]} {
      fail "$file: $master/clk has no ${kind}_clock_tree_path rise table"
    }
    set at [string first "lu_table_template($template)" $library]
    if {$at < 0} {
      fail "$file: no template $template"
    }
    if {![regexp {index_1\("([^"]+)"} [string range $library $at end] -> index]} {
      fail "$file: no index for template $template"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set view_file [[$partition_view liberty_library] filename]
set tables [clock_tree_tables $view_file $partition_master]
dict for {name pin} $partition_pins {
  lassign [arrival $pin] early late middle
  set tree_min [lookup [dict get $tables min] [get_property $pin slew_min_rise]]
  set tree_max [lookup [dict get $tables max] [get_property $pin slew_max_rise]]
  emit partition_tree $name [format %.2f [get_property $pin slew_max_rise]] [format %.2f $tree_min] [format %.2f $tree_max] \
    [format %.2f [expr {$middle + $tree_min}]] [format %.2f [expr {$middle + $tree_max}]] \
    [format %.2f [expr {$middle + ($tree_min + $tree_max) / 2.0}]]
}

# TREE
# The root's first buffer, and the last point that every port register's clock path passes.
set first_path [clock_path [lindex [dict values $registers] 0]]
set root_buffer [lindex $first_path 2]
lassign [arrival $root_buffer] early late middle
emit pin root_buffer [get_full_name $root_buffer] [format %.2f $early] [format %.2f $late] [format %.2f $middle]

proc common_prefix {first second} {
  set common {}
  foreach a $first b $second {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
    lappend common $a
  }
  return $common
}

proc gate_of {path} {
  set gate ungated
  foreach step $path {
    if {[string match ICG* [get_property [get_cells -of_objects $step] ref_name]]} {
      set gate [get_full_name [get_cells -of_objects $step]]
    }
  }
  return $gate
}

proc emit_split {label common} {
  set split [lindex $common end]
  lassign [arrival $split] early late middle
  emit split {*}$label [get_full_name $split] [format %.2f $early] [format %.2f $late] [format %.2f $middle]
}

# Split lines: where the clock paths of a group, and of each clock gate's share of it, part.
foreach group {port_registers input_registers output_registers boundary_registers} {
  set common ""
  set by_gate {}
  dict for {name pin} [dict get $groups $group] {
    set path [clock_path $pin]
    set common [expr {$common eq "" ? $path : [common_prefix $common $path]}]
    set gate [gate_of $path]
    dict incr gate_count $gate
    set shared [expr {[dict exists $by_gate $gate] ? [common_prefix [dict get $by_gate $gate] $path] : $path}]
    dict set by_gate $gate $shared
  }
  emit_split [list $group all [dict size [dict get $groups $group]]] $common
  dict for {gate shared} $by_gate {
    emit_split [list $group $gate [dict get $gate_count $gate]] $shared
  }
  unset gate_count
}

# HOLD DECOMPOSITION
# The requirement is what the data path must take from the launching clock edge (the reference
# pin's early arrival for a port, the partition's clock pin for a partition) for a slack of 0:
# the skew of the midway arrivals, the derates' share, the early and late spread that the
# tree has without derates, less the CRPR credit, plus uncertainty and the library's hold.
# Both shares are split at the last pin that launch and capture clock paths share. The timer
# gives no CRPR credit between an input delay's reference pin and the capture register, so for
# ports the shared part stays in the requirement.
set early_derate 0.95
set late_derate 1.05

proc shares {early late middle_early middle_late} {
  set derate [expr {$late * (1 - 1 / $::late_derate) + $early * (1 / $::early_derate - 1)}]
  set spread [expr {($late / $::late_derate - $middle_late) + ($middle_early - $early / $::early_derate)}]
  list $derate $spread
}

proc hold_cell {pin} {
  regexp {^(hold[0-9]+|eco_hold_[0-9]+)/} [get_full_name $pin]
}

proc decompose {kind path_end launch_pin} {
  set capture_pin [$path_end pin]
  set capture_clock [lindex [[$path_end target_clk_path] pins] 0]
  lassign [arrival $launch_pin] launch_early launch_late launch_middle
  lassign [arrival $capture_clock] capture_early capture_late capture_middle
  set target [ps [$path_end target_clk_arrival]]
  if {abs($target - $capture_late) > 0.05} {
    fail [format "capture clock of %s read as %.2f ps, the path has %.2f ps" [get_full_name $capture_pin] $capture_late $target]
  }
  set crpr [expr {0.0 - [ps [$path_end crpr]]}]
  set hold [ps [$path_end margin]]
  set required [ps [$path_end required]]
  set uncertainty [expr {$required - $target + $crpr - $hold}]
  set skew [expr {$capture_middle - $launch_middle}]
  lassign [shares $launch_early $target $launch_middle $capture_middle] derate spread
  set shared [common_prefix [clock_path $launch_pin] [clock_path $capture_clock]]
  lassign [arrival [lindex $shared end]] shared_early shared_late shared_middle
  lassign [shares $shared_early $shared_late $shared_middle $shared_middle] shared_derate shared_spread
  set requirement [expr {$required - $launch_early}]
  set data [expr {[ps [$path_end data_arrival_time]] - $launch_early}]

  # Each hold cell's own arc, and the wire from it to the next hold cell, count as hold fix.
  set fix 0.0
  set block_arc 0.0
  set previous ""
  set previous_time 0.0
  set cells 0
  foreach point [$path_end points] {
    set pin [$point pin]
    set time [ps [$point arrival]]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$previous ne "" && [hold_cell $pin] && ([hold_cell $previous] || $output)} {
      set fix [expr {$fix + $time - $previous_time}]
    }
    if {[hold_cell $pin] && $output} {
      incr cells
    }
    if {$previous eq "" && ![$pin is_top_level_port]} {
      set block_arc [expr {$time - $launch_early}]
    }
    set previous $pin
    set previous_time $time
  }
  set values [list [ps [$path_end slack]] $launch_early $target $crpr $skew \
    [expr {$derate - $shared_derate}] $shared_derate [expr {$spread - $shared_spread}] $shared_spread \
    $uncertainty $hold [expr {$capture_middle - $::mean}] [expr {$launch_middle - $::mean}] $requirement $data \
    $block_arc [expr {$block_arc * (1 / $::early_derate - 1)}] $fix [expr {$data - $fix}]]
  emit hold $kind [get_full_name [get_property $path_end startpoint]] [get_full_name $capture_pin] \
    {*}[lmap value $values {format %.2f $value}] $cells [get_full_name [lindex $shared end]]
}

set path_count [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 20}]
set top_data_pins {}
dict for {name pin} $registers {
  foreach data [get_pins -quiet $name/D] {
    lappend top_data_pins $data
  }
}
set port_ends [sta::find_timing_paths -path_delay min -from $input_ports -to $top_data_pins \
  -group_path_count $path_count -endpoint_path_count 1]
set partition_ends [sta::find_timing_paths -path_delay min -from [dict values $partition_pins] -to $top_data_pins \
  -group_path_count $path_count -endpoint_path_count 1]
if {[llength $port_ends] == 0 || [llength $partition_ends] == 0} {
  fail "no hold paths from the input ports ([llength $port_ends]) or the partitions ([llength $partition_ends])"
}
foreach path_end $port_ends {
  decompose port $path_end $reference
}
foreach path_end $partition_ends {
  set start [get_property $path_end startpoint]
  decompose partition $path_end [get_pins [get_full_name [get_cells -of_objects $start]]/clk]
}

# MARGINS OF THE INPUT REGISTERS
# Clocking the input registers earlier takes from the hold of the paths they launch and from
# the setup of the paths they capture. Every endpoint within MARGIN_LIMIT ps is listed, less
# the paths between two input registers, which would move together.
set margin_limit [expr {[info exists ::env(MARGIN_LIMIT)] ? $::env(MARGIN_LIMIT) : 60}]
set input_data_pins [lmap name [dict keys $input_registers] {get_pins $name/D}]
foreach {side ends} [list \
    hold [sta::find_timing_paths -path_delay min -from [dict values $input_registers] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_limit] \
    setup [sta::find_timing_paths -path_delay max -to $input_data_pins \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_limit]] {
  foreach path_end $ends {
    set other [expr {$side eq "hold" ? [$path_end pin] : [get_property $path_end startpoint]}]
    if {![$other is_top_level_port] && [dict exists $input_registers [get_full_name [get_cells -of_objects $other]]]} continue
    emit margin $side [format %.2f [ps [$path_end slack]]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]
  }
}

# SETUP FROM THE REQUEST PORT
set setup_ends [sta::find_timing_paths -path_delay max -from [get_ports $::env(SETUP_FROM)] \
  -to [get_cells $::env(SETUP_TO)] -group_path_count 1 -endpoint_path_count 1]
if {[llength $setup_ends] == 0} {
  fail "no setup path from $::env(SETUP_FROM) to $::env(SETUP_TO)"
}
set path_end [lindex $setup_ends 0]
set capture_clock [lindex [[$path_end target_clk_path] pins] 0]
lassign [arrival $capture_clock] early late middle
lassign [arrival $reference] reference_early reference_late reference_middle
emit setup [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
  [format %.2f [ps [$path_end slack]]] [format %.2f $middle] [format %.2f [expr {$middle - $mean}]] \
  [format %.2f $early] [format %.2f $reference_late] [format %.2f [expr {$early - $reference_late}]]
# The port's own line holds its input delay and driver, counted from the reference pin.
set previous_time $reference_late
foreach point [$path_end points] {
  set pin [$point pin]
  set time [ps [$point arrival]]
  set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  emit setup_point [get_full_name $pin] $cell [format %.2f [expr {$time - $previous_time}]] [format %.2f $time]
  set previous_time $time
}

# Each tree cell on the capture clock path, then the leaves of the tree near the register: the
# drivers of register clock nets within LEAF_RADIUS um, with their arrival and clock gate.
set branch [clock_path $capture_clock]
foreach pin $branch {
  if {[get_property $pin direction] ne "output"} continue
  lassign [arrival $pin] early late middle
  emit setup_branch [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] [format %.2f $middle]
}
proc leaf_of {pin} {
  get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}
proc location {cell} {
  set box [[$::block findInst [get_full_name $cell]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$::block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::block getDbUnitsPerMicron]}]
}
set own_leaf [leaf_of $capture_clock]
set own_gate [gate_of $branch]
set radius [expr {[info exists ::env(LEAF_RADIUS)] ? $::env(LEAF_RADIUS) : 30}]
lassign [location [get_cells -of_objects $capture_clock]] x y
set leaves {}
set latest ""
dict for {name pin} $registers {
  set leaf [leaf_of $pin]
  if {[dict exists $leaves [get_full_name $leaf]]} continue
  lassign [location [get_cells -of_objects $leaf]] leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  set middle [lindex [arrival $leaf] 2]
  set gate [gate_of [clock_path $leaf]]
  dict set leaves [get_full_name $leaf] [list $distance $middle $gate]
  if {$gate eq $own_gate && ($latest eq "" || $middle > [lindex $latest 2])} {
    set latest [list [get_full_name $leaf] $distance $middle $gate]
  }
}
dict for {name entry} $leaves {
  lassign $entry distance middle gate
  if {$distance > $radius} continue
  emit setup_leaf $name [format %.1f $distance] [format %.2f $middle] $gate \
    [expr {$name eq [get_full_name $own_leaf] ? "own" : ($gate eq $own_gate ? "same gate" : "other gate")}]
}
lassign $latest name distance middle gate
emit setup_leaf $name [format %.1f $distance] [format %.2f $middle] $gate latest
report_checks -path_delay max -from [get_ports $::env(SETUP_FROM)] -to [get_cells $::env(SETUP_TO)] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2

# DERATE CHECK
# The shares above take the constraints' derates to hold on every arc of the tree. Timed again
# without them, the reference pin must arrive where those factors put it.
lassign [arrival $reference] early late
unset_timing_derate
lassign [arrival $reference] nominal_early nominal_late
if {abs($nominal_early - $early / $early_derate) > 0.1 || abs($nominal_late - $late / $late_derate) > 0.1} {
  fail [format "the tree's derates are not %.2f and %.2f: %s arrives at %.2f and %.2f ps without them" \
    $early_derate $late_derate [get_full_name $reference] $nominal_early $nominal_late]
}

emit end
close $facts
puts "CLOCK ARRIVAL DONE: $corner, facts in $::env(FACTS)"
