proc words {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set_thread_count [words SYNTH_THREADS 8]

# LIBRARIES
# The first Liberty file sets the units, so the kit's cells come before the SRAMs.
foreach lib [words SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [words SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [words SYNTH_DONT_USE]

# SOURCES
# Modules that the files do not hold come from the folders, one module a file.
set library_dirs {}
foreach dir [words SYNTH_LIBRARY_DIRS] {
  lappend library_dirs -library_dir $dir
}
read_rtl -top [words SYNTH_TOP] {*}$library_dirs {*}[words SYNTH_FILES]

# REGISTERS
# Every register of the RTL keeps its own flip-flop and polarity, so the RTL and equivalence
# checks pair them by name and the scan swap sees one flop per bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
foreach sdc [words SYNTH_SDC] {
  read_sdc -read_dir [words SYNTH_SDC_DIR /opt/signoff] $sdc
}

# BUILD
synthesize -stages [words SYNTH_STAGES]

# RESULTS
set reports [words SYNTH_REPORTS]
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist [words SYNTH_NETLIST]
