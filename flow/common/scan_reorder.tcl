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

foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]

    # Present order, from the scan input to the scan output buffer
    set flops {}
    set net $head
    while {[llength $flops] <= $flop_count} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $net} {
      utl::error FLW 981 "scan reorder: chain $chain does not end at scan_out_buffer_$chain"
    }

    # Leaf by leaf
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat {*}[dict values $leaves]]

    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    utl::info FLW 982 "scan chain $chain: [llength $order] flops on [dict size $leaves] clock leaves, leaf changes [leaf_changes $flops] before, [leaf_changes $order] after"
  }
}
