# REVISION TIES
# Each revision bit of the ID register is held by a tie cell of its own. The tie is found as the
# one tie cell in the fan-in of that bit's read-snapshot register, traced back through logic
# up to registers, macros and ports, so that it is found whatever name the flow gave it.
proc revision_cone_ties {register} {
  set ties {}
  set seen [dict create]
  set pending [list [$register findITerm D]]
  while {[llength $pending]} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[string match TIE* [$master getName]]} {
        lappend ties [list $inst $iterm]
        continue
      }
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $ties
}

# A dict from bit to {tie, load pin}. Stops unless each of the eight bits has exactly one.
proc revision_ties {block} {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^u_csr\.read_snapshot\\?\[(\d+)\\?\]} [$inst getName] -> bit] || $bit > 7} continue
    set found [revision_cone_ties $inst]
    if {[llength $found] != 1} {
      utl::error FLW 1201 "revision bit $bit: [llength $found] tie cells reach its read-snapshot register, not 1"
    }
    dict set ties $bit [lindex $found 0]
  }
  if {[dict size $ties] != 8} {
    utl::error FLW 1202 "found [dict size $ties] revision bits, not 8"
  }
  return $ties
}

proc revision_partner_master {tie} {
  set name [[$tie getMaster] getName]
  if {[regsub {^TIEHI} $name TIELO partner] || [regsub {^TIELO} $name TIEHI partner]} {
    set master [[ord::get_db] findMaster $partner]
    if {$master ne "NULL"} {
      return $master
    }
  }
  utl::error FLW 1203 "no tie cell of the other polarity for $name"
}
