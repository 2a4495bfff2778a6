# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked apart from the registers.
# Their clock pins leave the clock net here, and macro_clock_advance.tcl hangs them back on the
# register tree once it is built.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(MACRO_CLOCK_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 971 "macro clock: [$inst getName] has no connected $::env(MACRO_CLOCK_PIN) pin"
  }
  lappend ::detached_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 972 "macro clock: [llength $::detached_clock_pins] macro clock pins taken off the tree"

# SPARE FLOP CLOCK PINS
# Spare flops clocked from the port would get leaves of their own, some 40 ps after the
# registers' mean, and every scan path into them would then need hold cells. They leave the
# clock net too, and spare_clock.tcl hangs each on the tree net that clocks it at the mean.
# Where SPARE_CLOCK_AFTER_TREE is 0 they stay on the net and the tree builder serves them.
set ::detached_spare_clocks {}
foreach inst [expr {$::env(SPARE_CLOCK_AFTER_TREE) ? [$block getInsts] : {}}] {
  if {![string match spare_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 975 "spare clock: [$inst getName] has no clock"
  }
  lappend ::detached_spare_clocks [$inst getName]
  $iterm disconnect
}
utl::info FLW 976 "spare clock: [llength $::detached_spare_clocks] spare flop clock pins taken off the tree"
