set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back to, through clock gates,
# buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL" || [$source getNet] eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_x {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 961 "scan stitch: no port $name"
  }
  set box [$port getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 961 "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set domains {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match SDF* $cell]} {
    continue
  }
  if {[string match SDFL* $cell]} {
    utl::error FLW 962 "scan stitch: [$inst getName] takes the falling edge, and chains get no lockup latches"
  }
  dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}

# CHAINS
# SCAN_CHAINS holds a clock port, the first chain index and the number of chains for each
# domain. The domain's flops are cut into that many vertical stripes of equal count. Each chain
# climbs the left half of its stripe and comes down the right half, so it starts and ends at the
# bottom edge, where the scan pins are. Stripes take the scan pins in the pins' own order.
set stitched 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 963 "scan stitch: no scan flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 964 "scan stitch: $clock needs chains of $length flops, over $::env(SCAN_MAX_LENGTH)"
  }

  set placed [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
  set stripes {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set begin [expr {$chain * [llength $placed] / $count}]
    set end [expr {($chain + 1) * [llength $placed] / $count - 1}]
    lappend stripes [lrange $placed $begin $end]
  }

  set chain_ports {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend chain_ports [list $chain [port_x $block "scan_in\[$chain\]"]]
  }
  set chain_ports [lsort -integer -index 1 $chain_ports]

  foreach stripe $stripes port $chain_ports {
    set chain [lindex $port 0]
    set middle [lindex [lindex [lsort -integer -index 1 $stripe] [expr {[llength $stripe] / 2}]] 1]
    set up {}
    set down {}
    foreach entry $stripe {
      if {[lindex $entry 1] < $middle} {
        lappend up $entry
      } else {
        lappend down $entry
      }
    }
    set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      set previous [$output getNet]
    }

    # The RTL ties the scan output low. The tie goes, and a buffer keeps the port load off the
    # last flop's functional net.
    set scan_out [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$scan_out getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        $iterm disconnect
        if {![llength [lmap other [$tie getITerms] {if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {set other} else continue}]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    incr stitched [llength $order]
    utl::info FLW 965 "scan chain $chain: [llength $order] flops of $clock"
  }
}

if {[dict size $domains]} {
  utl::error FLW 966 "scan stitch: flops clocked from [join [dict keys $domains]] have no chain"
}
set open_inputs [lmap inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {$inst getName} else continue
}]
if {[llength $open_inputs]} {
  utl::error FLW 967 "scan stitch: [llength $open_inputs] scan inputs left open, such as [lindex $open_inputs 0]"
}
utl::info FLW 968 "scan stitch: $stitched flops in chains"
