# SCAN ORDER BY CLOCK LEAF
# Once the tree is built, each chain keeps its flops but takes them leaf by leaf: flops under one
# clock buffer are stitched next to each other, in the order in which their leaf first appears
# along the chain. Neighbours then share a clock edge, so far fewer shift paths need hold buffers.
set block [ord::get_db_block]
set flop_count [llength [lmap inst [$block getInsts] {if {[string match SDF* [[$inst getMaster] getName]]} {set inst} else continue}]]

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Repair may have put buffers or inverters on a scan net by now, either on the scan path alone
# or shared with the flop's functional loads. The chain is traced through them.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Scan inputs and the named port reached from a net through repeaters, each with the repeaters
# on its way.
proc scan_sinks {net port_name} {
  set sinks {}
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net path
    foreach port [$net getBTerms] {
      if {[$port getName] eq $port_name} {
        lappend sinks [list port $port $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend sinks [list input $iterm $path]
      } elseif {[is_repeater $inst] && [lsearch -exact $path $inst] < 0} {
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  return $sinks
}

# Repeaters at the end of a path that drive nothing else serve the scan path alone.
proc own_repeaters {path} {
  set own {}
  for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $path $i]
    if {[load_count [[output_pin $inst] getNet]] != 1} {
      break
    }
    set own [linsert $own 0 $inst]
  }
  return $own
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      utl::error FLW 980 "scan reorder: no connected port scan_in\[$chain\]"
    }

    # Present order
    # Each hop keeps the repeaters that serve it alone, from the scan input on or to the scan
    # output.
    set flops {}
    set own {}
    set net [$scan_in getNet]
    set tail_pin ""
    while {[llength $flops] <= $flop_count} {
      set sinks [scan_sinks $net $scan_out]
      set inputs [lmap sink $sinks {if {[lindex $sink 0] eq "input"} {set sink} else continue}]
      if {[llength $inputs] == 1} {
        lassign [lindex $inputs 0] kind pin path
        set flop [$pin getInst]
        lappend flops $flop
        dict set own [$flop getName] [own_repeaters $path]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          utl::error FLW 983 "scan reorder: [$flop getName] in chain $chain has no scan output net"
        }
        continue
      }
      if {[llength $inputs] == 0 && [llength $sinks] == 1} {
        lassign [lindex $sinks 0] kind pin path
        set tail_own [own_repeaters $path]
        set tail_pin [expr {[llength $tail_own] ? [input_pin [lindex $tail_own 0]] : $pin}]
      }
      break
    }
    if {$tail_pin eq "" || ![llength $flops]} {
      set after [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at its scan input"}]
      utl::error FLW 981 "scan reorder: chain $chain does not reach $scan_out, it forks or ends $after"
    }

    # Leaf by leaf
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves]]

    # Restitch
    # The first scan input takes the net that the present first flop's input is on, so the
    # port's own buffers stay. Repeaters that served one flop-to-flop hop alone are removed, since
    # the neighbours change, and timing repair buffers the new hops where they need it.
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set removed 0
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    foreach flop [lrange $flops 1 end] {
      foreach inst [dict get $own [$flop getName]] {
        set output_net [[output_pin $inst] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
          odb::dbNet_destroy $output_net
        }
        incr removed
      }
    }
    $tail_pin disconnect

    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail_pin connect $previous
    utl::info FLW 982 "scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves, leaf changes [leaf_changes $flops] before, [leaf_changes $order] after, $removed scan-only repeaters removed"
  }
}
