set block [ord::get_db_block]
set db [ord::get_db]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# PLAIN FLOPS
# Synchronizer flops, named by SCAN_EXCLUDE, stay plain.
set plain_flops {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFF[HL]QN?x[0-9]+_ASAP7_75t_[A-Z]+$} $cell]} {
    continue
  }
  set keep 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {!$keep} {
    lappend plain_flops $inst
  }
}

# SWAP
# The scan flop keeps the name, edge, flavour and connections. Its scan input stays open until
# the chains are stitched after global placement.
set swapped 0
set inverted 0
foreach inst $plain_flops {
  regexp {^DFF([HL])Q(N?)x[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge negated flavour
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no SDF${edge}x1_ASAP7_75t_$flavour in the libraries"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped

  if {$output eq "NULL"} {
    continue
  }
  if {$negated eq "N"} {
    [$scan_flop findITerm QN] connect $output
  } else {
    # The scan flop has only QN, so an inverter restores the plain flop's Q.
    set stored [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $stored
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] "${name}_q"]
    [$inverter findITerm A] connect $stored
    [$inverter findITerm Y] connect $output
    incr inverted
  }
}

utl::info FLW 903 "scan swap: $swapped flops now scan flops, $inverted with an output inverter, [expr {[llength $excluded] ? "excluded [join $excluded]" : "none excluded"}]"
