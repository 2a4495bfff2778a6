# BLOCK VIEWS
# The layout session writes the LEF and the parasitics. Each timing view is then written in a
# session of its own with one corner's libraries loaded: with two corners loaded, the fast view
# would take the slow corner's clock-to-output and hide hold misses at the parent. The
# constraints come without their driving cells, or the view would count the clock port's driver
# into every arc.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

if {$::env(VIEW) eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  exit
}

set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_worst_slack -max
report_worst_slack -min

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW) -cell_name $design $::env(TIMING_FILE)
