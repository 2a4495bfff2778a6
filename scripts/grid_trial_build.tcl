# GRID ON THE FLOORPLAN
read_db $::env(ODB_FILE)
source $::env(PDN_TCL)
pdngen
source $::env(PROJECT_FLOW)/sgu_top/bumps.tcl
write_def $::env(DEF_FILE)
