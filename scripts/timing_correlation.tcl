# LIBRARIES AND DATABASE
# CORNERS lists the corners timed in this session (slow, fast, typical). The hold ECO loads all
# three at once, sign-off one at a time. A single corner is read without define_corners, as
# sign-off reads it.
set corners $::env(CORNERS)
set libraries [dict create]
foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} {
  if {$corner in $corners} {
    dict set libraries $corner $::env($variable)
  }
}
if {[dict size $libraries] != [llength $corners]} {
  puts "TIMING CORRELATION FAIL: unknown corner in '$corners'"
  exit 1
}
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib [dict get $libraries $corner] {
    if {$several} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW)/sgu_top/layer_rc.tcl

# PARASITICS
# Without SPEF_FILE the routed top is extracted here with the kit's rules, as the hold ECO
# does, and the extraction is kept in EXTRACTED_SPEF.
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(EXTRACTED_SPEF)
  write_spef $spef
}
proc read_parasitics {spef corners several} {
  foreach corner $corners {
    if {$several} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}
read_parasitics $spef $corners $several

# CONSTRAINTS
# MODE layout reads the SDC as the layout flow does, with scan_en free. func and shift are
# sign-off's modes.
set ::clock_tree_built 1
set mode $::env(MODE)
if {$mode eq "layout"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::SIGNOFF_MODE $mode
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_AFTER_SDC)] && $::env(SPEF_AFTER_SDC)} {
  read_parasitics $spef $corners $several
}

# OUTPUT
# Tab-separated lines, times in ps. Endpoint and pin names are written unescaped.
set out [open $::env(OUTPUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}
set scene_names [lmap scene [sta::scenes] { $scene name }]
proc scene_of {corner} {
  if {$::several} {
    return $corner
  }
  lindex $::scene_names 0
}
emit session $mode $corners $spef

# CLOCK ARRIVALS
# Each register's clock pin gets the rising edge's arrival midway between early and late, as
# sign-off lists its sinks.
proc arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene [scene_of $corner] -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set sinks 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    foreach corner $corners {
      set value [arrival $pin $name $corner]
      if {$value ne ""} {
        emit sink $corner $name [get_full_name $pin] [format %.4f $value]
        incr sinks
      }
    }
  }
}

# Port budgets count from the register that at_mean_arrival picks. With several corners loaded
# it picks the one nearest the mean at every corner at once, so the pin may differ from the one
# that a session of a single corner picks.
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "TIMING CORRELATION FAIL: no reference pin for $clock"
    exit 1
  }
  set pin [lindex $words $at+1]
  foreach corner $corners {
    emit mean $clock $corner [format %.4f [mean_clock_arrival $clock [expr {$several ? $corner : ""}]]]
    emit reference $clock [get_full_name $pin] $corner [format %.4f [arrival $pin $clock $corner]]
  }
}

# SLACK BY ENDPOINT
# One path for every endpoint and check, at each corner.
set counts [dict create]
foreach corner $corners {
  foreach side {min max} {
    set options [expr {$several ? [list -corner $corner] : {}}]
    foreach path [sta::find_timing_paths -path_delay $side {*}$options -group_path_count 10000000 \
        -endpoint_path_count 1] {
      emit slack $corner $side [$path check_role] [ps [$path slack]] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [ps [$path data_arrival_time]] [ps [$path data_required_time]] [ps [$path target_clk_arrival]] \
        [ps [$path crpr]] [ps [$path margin]]
      dict incr counts $corner,$side
    }
  }
}
emit end
close $out

# PATH REPORTS
# Full paths, clock network included, for the endpoints named in PATH_ENDPOINTS.
if {[info exists ::env(PATH_ENDPOINTS)] && $::env(PATH_ENDPOINTS) ne ""} {
  set report [open $::env(PATH_REPORT) w]
  foreach name $::env(PATH_ENDPOINTS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "TIMING CORRELATION FAIL: no pin $name"
      exit 1
    }
    foreach corner $corners {
      set options [expr {$several ? [list -corner $corner] : {}}]
      foreach side {min max} {
        # The endpoint's worst path over every path group, reported from its own startpoint
        set worst ""
        foreach path [sta::find_timing_paths -path_delay $side {*}$options -to $pin -group_path_count 1 \
            -endpoint_path_count 1] {
          if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
          }
        }
        if {$worst eq ""} {
          puts $report "#### $corner $side $name: no path"
          continue
        }
        with_output_to_variable text {
          report_checks -path_delay $side {*}$options -from [get_property $worst startpoint] -to $pin \
            -format full_clock_expanded -fields {slew cap input_pin} -digits 2
        }
        puts $report "#### $corner $side $name"
        puts $report $text
      }
    }
  }
  close $report
}

puts "timing correlation $mode $corners: $sinks clock arrivals, [join [lmap {key count} $counts {string cat $key " " $count}] {, }] endpoints"
if {$sinks == 0 || [dict size $counts] != 2 * [llength $corners]} {
  puts "TIMING CORRELATION FAIL: missing clock arrivals or endpoints"
  exit 1
}
