foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port behind buffers and inverters
proc root_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# SPARES BY ISLAND
set islands [dict create]
set counts [dict create]
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + $area}]
  }
}
if {![dict size $islands]} {
  fail "no spare cells in [$block getName]"
}

# CONNECTIONS
# Gates: every input on the island's low tie, output open. Flops: D on the tie, the scan
# enable on scan_en, the clock from the tree and both scan pins in a chain.
set flops 0
dict for {island insts} $islands {
  set tie [$block findInst [format "spare_%s_tie" $island]]
  if {$tie eq "NULL" || ![string match TIELO* [[$tie getMaster] getName]]} {
    fail "island $island has no low tie"
    continue
  }
  set tie_net [net_of $tie L]
  foreach inst $insts {
    if {$inst eq $tie} continue
    set master [$inst getMaster]
    set flop [expr {[$master findMTerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {!$flop} {
        if {[$mterm getIoType] eq "INPUT" && $net ne $tie_net} {
          fail "[$inst getName]/$pin is not on the island's tie"
        }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
          fail "[$inst getName]/$pin drives [$net getName]"
        }
        continue
      }
      if {$pin eq "D" && $net ne $tie_net} {
        fail "[$inst getName]/D is not on the island's tie"
      } elseif {$pin eq "SE" && [root_port $net] ne "scan_en"} {
        fail "[$inst getName]/SE is not on scan_en"
      } elseif {$pin eq "CLK" && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
        fail "[$inst getName]/CLK is not on a clock net"
      } elseif {$pin in {SI QN} && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
        fail "[$inst getName]/$pin is in no scan chain"
      }
    }
    if {$flop} {
      incr flops
    }
  }
}

# DISTANCE
# Manhattan distance from each logic cell to the mean place of the nearest island's cells.
set places [dict values [dict map {island insts} $islands {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}]]
set worst 0
set total 0.0
set logic 0
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]] || [string match TIE* [$master getName]]} continue
  lassign [centre $inst] x y
  set nearest ""
  foreach place $places {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} break
  set total [expr {$total + $nearest}]
  incr logic
  if {$nearest > $worst} {
    set worst $nearest
    set worst_inst $inst
  }
  if {$nearest > $::env(SPARE_MAX_DISTANCE) * $dbu} {
    lappend far [format "%s (%s) %.1f um" [$inst getName] [[$inst getMaster] getName] [expr {$nearest / double($dbu)}]]
  }
}
if {[llength $far]} {
  fail [format "%d logic cells lie over %.1f um from the nearest island, such as %s" [llength $far] \
    $::env(SPARE_MAX_DISTANCE) [join [lrange $far 0 9] ", "]]
}

# REVISION TIES
# Each revision bit's tie, found by the read-multiplexer pin that it drives, has a tie of the
# other polarity beside it whose output drives a net with no load.
if {$::env(REVISION_TIES)} {
  source $::env(PROJECT_FLOW)/common/revision_ties.tcl
  dict for {bit entry} [revision_ties $block] {
    lassign $entry tie load
    set partner [$block findInst revision_partner_$bit]
    if {$partner eq "NULL"} {
      fail "revision bit $bit has no partner tie"
      continue
    }
    if {[$partner getMaster] ne [revision_partner_master $tie]} {
      fail "revision bit $bit: partner [[$partner getMaster] getName] has the tie's own polarity"
    }
    lassign [centre $tie] tie_x tie_y
    lassign [centre $partner] partner_x partner_y
    set distance [expr {(abs($tie_x - $partner_x) + abs($tie_y - $partner_y)) / double($dbu)}]
    if {$distance > $::env(REVISION_PARTNER_DISTANCE)} {
      fail [format "revision bit %d: partner %.2f um from the tie" $bit $distance]
    }
    foreach iterm [$partner getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "revision bit $bit: partner output has no net"
      } elseif {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        fail "revision bit $bit: partner output net [$net getName] has a load"
      }
    }
    puts [format "revision bit %d: %s (%s) drives %s/%s, partner %s %.2f um away" $bit [$tie getName] \
      [[$tie getMaster] getName] [[$load getInst] getName] [[$load getMTerm] getName] \
      [[$partner getMaster] getName] $distance]
  }
}

# POWER AT THE TYPICAL CORNER
foreach sdc $::env(SDC_FILES) {
  set ::clock_tree_built 1
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_power -instances [get_cells spare_*] -format json > $::env(POWER_FILE)

dict for {master count} $counts {
  puts "spare cells: $count $master"
}
puts [format "spare cells: %d islands, %d cells (%d flops), %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [dict size $islands] [tcl::mathop::+ {*}[dict values $counts]] $flops [expr {$spare_area / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}] [expr {$cell_area / $dbu / $dbu}]]
puts [format "spare cells: logic cell to nearest island %.1f um at most, %.1f um on average, over %d cells (limit %.1f um)" \
  [expr {$worst / double($dbu)}] [expr {$total / max($logic, 1) / $dbu}] $logic $::env(SPARE_MAX_DISTANCE)]
if {$failures} {
  puts "spare check: $failures failures"
  exit 1
}
puts "spare check: PASS"
