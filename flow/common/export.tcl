# DEF AND NETLIST
# The netlist leaves out taps and fill, which have no function.
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VERILOG_FILE)
