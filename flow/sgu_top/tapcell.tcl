# ROWS UNDER BLOCKAGES
# The pin channels and the vertical channel keep no cells, so their short rows go with the taps
# and end caps that tapcell put in them; the detailed placer would count those as misplaced.
set block [ord::get_db_block]
proc inside {box area} {
  expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}
}
set areas [lmap blockage [$block getBlockages] {$blockage getBBox}]
set rows 0
foreach row [$block getRows] {
  foreach area $areas {
    if {[inside [$row getBBox] $area]} {
      odb::dbRow_destroy $row
      incr rows
      break
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match *WELLTAP $type] && ![string match ENDCAP* $type]} {
    continue
  }
  foreach area $areas {
    if {[inside [$inst getBBox] $area]} {
      odb::dbInst_destroy $inst
      incr cells
      break
    }
  }
}
utl::info FLW 1011 "rows: $rows rows and $cells taps and end caps taken out of [llength $areas] blockages"
