# Reads ECO_TECH_LEF, ECO_LEFS (cells, SRAM and partition), ECO_SCRATCH_DEF, ECO_TOP_LAYER and
# ECO_THREADS; writes ECO_ROUTED_DEF and ECO_DRC_REPORT.
file delete -force $::env(ECO_ROUTED_DEF)
set_thread_count $::env(ECO_THREADS)
read_lef $::env(ECO_TECH_LEF)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# NETS TO ROUTE
# Held nets are special, so the changed nets are the only regular nets with two pins or more.
set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed [$net getName]
  }
}
if {[llength $changed] == 0} {
  error "no regular net to route in $::env(ECO_SCRATCH_DEF)"
}
puts "routing [llength $changed] nets: $changed"

# GLOBAL ROUTE
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -no_timing -verbose 1
set violations [detailed_route_num_drvs]
set faults [check_wiring]
puts "router violations: $violations"
puts "wiring faults: $faults"
if {$violations != 0 || $faults != 0} {
  error "the changed nets did not route clean: $violations violations, $faults wiring faults"
}
write_def $::env(ECO_ROUTED_DEF)
