# NAMES
# A cell is a hold fix by its name: the stock repair after the tree names its buffers hold<N>,
# the hold ECO names its delay cells eco_hold_<N>. Port buffers of the ECO are listed apart.
proc option {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set hold_prefixes [option HOLD_PREFIXES hold]
set eco_prefixes [option ECO_PREFIXES eco_hold_]
set port_prefixes [option PORT_BUFFER_PREFIXES eco_port_]
set request_ports [option REQUEST_PORTS {req_* ret_ready}]
set partition_masters [option PARTITION_MASTERS sgu_partition]
set sram_masters [option SRAM_MASTERS fakeram7_64x256]

proc named {name prefixes} {
  foreach prefix $prefixes {
    if {[string match $prefix* $name] && [string is digit -strict [string range $name [string length $prefix] end]]} {
      return 1
    }
  }
  return 0
}

proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

# DATABASE BEFORE THE ECO
# One database is open at a time, so the earlier one is read first, its masters kept by
# instance name, and then cleared.
set before {}
set before_file [option BEFORE_ODB_FILE ""]
if {$before_file ne ""} {
  read_db $before_file
  foreach inst [[ord::get_db_block] getInsts] {
    if {![physical [$inst getMaster]]} {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
  }
  ord::clear
}

# LIBRARIES, DATABASE AND PARASITICS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
read_spef $::env(SPEF)

# CONSTRAINTS
# Layout mode, as the flow times the top after the tree: no sign-off mode, so scan_en stays
# free. A mode left in the environment would otherwise be taken by the constraints.
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# HOLD FIX CELLS
set fixes {}
set port_buffers {}
set count [dict create hold 0 eco 0 resized 0]
set all_insts 0
set logic_insts 0
set unplaced 0
set compared 0
foreach inst [$block getInsts] {
  incr all_insts
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  if {[physical $master]} continue
  incr logic_insts
  set name [$inst getName]
  if {[named $name $port_prefixes]} {
    lappend port_buffers $inst
    continue
  }
  if {[named $name $hold_prefixes]} {
    set origin hold
  } elseif {[named $name $eco_prefixes]} {
    set origin eco
  } elseif {[dict exists $before $name]} {
    incr compared
    if {[dict get $before $name] eq [$master getName]} continue
    set origin resized
  } else {
    continue
  }
  dict incr count $origin
  lappend fixes $inst $origin
}

# ENDPOINTS
# One search gives every endpoint's worst hold path. Endpoints are keyed by their database
# pin, so that the trace below can look them up without names.
proc db_object {pin} {
  if {[get_property $pin is_port]} {
    return [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
  }
  return [sta::sta_to_db_pin $pin]
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

# Scan takes precedence: a path that ends on a scan input or scan enable, or leaves the top
# at a scan output, is counted as scan whatever starts it.
proc path_class {start end} {
  if {[get_property $end is_port]} {
    if {[string match scan_out* [get_full_name $end]]} {
      return scan
    }
  } elseif {[get_property [get_property $end liberty_port] name] in {SI SE scan_en} ||
            [string match scan_in* [get_property [get_property $end liberty_port] name]]} {
    return scan
  }
  if {[get_property $start is_port]} {
    foreach pattern $::request_ports {
      if {[string match $pattern [get_full_name $start]]} {
        return request_port
      }
    }
    return other_port
  }
  set cell [get_property $start instance]
  set master [get_property $cell ref_name]
  if {$master in $::partition_masters} {
    return partition_return
  }
  if {$master in $::sram_masters} {
    return queue_sram
  }
  if {[dict exists $::registers [sta::sta_to_db_inst $cell]]} {
    return top_register
  }
  return other
}

set endpoints {}
set worst ""
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set key [db_object $end]
  set slack [get_property $path slack]
  if {[dict exists $endpoints $key] && [lindex [dict get $endpoints $key] 0] <= $slack} continue
  set start [get_property $path startpoint]
  dict set endpoints $key [list $slack [path_class $start $end] [get_full_name $end] [get_full_name $start]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts "hold endpoints: [dict size $endpoints], worst hold slack $worst ps"

# TRACE
# Each cell's fan-out is followed forward through combinational cells up to the first
# endpoints, at most trace_depth cells deep. The worst endpoint reached is taken when its slack
# equals the worst slack through the cell's outputs. Otherwise the worst path through the cell
# ends elsewhere or beyond the bound, and the timer is asked for it.
set trace_depth 12
set clocked {}
proc stops_trace {inst} {
  if {[dict exists $::registers $inst]} {
    return 1
  }
  set master [$inst getMaster]
  if {![dict exists $::clocked $master]} {
    set stop [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set stop 1
      }
    }
    dict set ::clocked $master $stop
  }
  dict get $::clocked $master
}

proc reached {inst} {
  set found {}
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set depth 0} {$depth < $::trace_depth && [llength $front] > 0} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          if {[dict exists $::endpoints $bterm]} {
            dict set found $bterm 1
          }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          if {[dict exists $::endpoints $load]} {
            dict set found $load 1
          }
          set load_inst [$load getInst]
          if {[dict exists $seen $load_inst] || [stops_trace $load_inst]} continue
          dict set seen $load_inst 1
          lappend next $load_inst
        }
      }
    }
    set front $next
  }
  dict keys $found
}

proc through_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  return $slack
}

set csv [open $::env(CSV_FILE) w]
puts $csv "name,master,origin,class,endpoint,startpoint,slack_ps,method"
set methods [dict create trace 0 through 0 none 0]
set others {}
foreach {inst origin} $fixes {
  set name [get_full_name [sta::db_inst_to_sta $inst]]
  set target [through_slack $inst]
  set best ""
  foreach key [reached $inst] {
    if {$best eq "" || [lindex [dict get $endpoints $key] 0] < [lindex $best 0]} {
      set best [dict get $endpoints $key]
    }
  }
  set method trace
  if {$best eq "" || $target eq "" || abs([lindex $best 0] - $target) > 0.01} {
    set method none
    set best [list "" unclassified "" ""]
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      sta::db_to_sta_pin $iterm
    }]
    if {[llength $outputs] > 0 && ![catch {sta::find_timing_paths -path_delay min -through $outputs \
        -group_path_count 1 -endpoint_path_count 1} paths] && [llength $paths] > 0} {
      set path [lindex $paths 0]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set best [list [get_property $path slack] [path_class $start $end] [get_full_name $end] [get_full_name $start]]
      set method through
    }
  }
  dict incr methods $method
  lassign $best slack class end start
  if {$class eq "other"} {
    lappend others $name
  }
  if {$slack ne ""} {
    set slack [format %.3f $slack]
  }
  puts $csv [join [list $name [[$inst getMaster] getName] $origin $class $end $start $slack $method] ,]
}
close $csv

# SUMMARY
set total [expr {[dict get $count hold] + [dict get $count eco] + [dict get $count resized]}]
puts "hold fix cells by name: hold [dict get $count hold], eco [dict get $count eco], port buffers [llength $port_buffers]"
if {$before_file ne ""} {
  puts "resized cells: [dict get $count resized] of $compared compared with the database before the ECO"
} else {
  puts "resized cells: not counted, no database before the ECO"
}
foreach inst $port_buffers {
  puts "port buffer: [$inst getName] [[$inst getMaster] getName]"
}
foreach name $others {
  puts "other path: $name"
}
puts "instances: $all_insts in all, $logic_insts without fill and taps, $unplaced not placed"
puts "classified: [dict get $methods trace] by trace, [dict get $methods through] by path search,\
  [dict get $methods none] unclassified"
puts "hold fix count finished: $total cells"
