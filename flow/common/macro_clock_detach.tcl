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
