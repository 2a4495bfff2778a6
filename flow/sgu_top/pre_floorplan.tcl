source $::env(PROJECT_FLOW)/sgu_top/outline.tcl

# REVISION TIES
# Dead-logic removal and the tie-fanout repair of the floorplan stage would replace each tie with
# a new one of another name, so the ties and their nets are kept as synthesized.
source $::env(PROJECT_FLOW)/common/revision_ties.tcl
dict for {bit entry} [revision_ties [ord::get_db_block]] {
  lassign $entry tie load
  $tie setDoNotTouch 1
  [$load getNet] setDoNotTouch 1
  utl::info FLW 1204 "revision bit $bit: [$tie getName] ([[$tie getMaster] getName]) drives [[$load getInst] getName]/[[$load getMTerm] getName]"
}
