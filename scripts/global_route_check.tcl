# GLOBAL ROUTE OF A FINISHED LAYOUT
# The hold ECO routes its new nets incrementally, and an incremental route reports no overflow
# of its own. The final database is routed globally again here, with the flow's layers and
# adjustment, so that the router's congestion report covers the netlist as signed off. Nothing
# is written back.
read_db $::env(ODB_FILE)

# Signal wires would stand as obstacles and their nets would not be routed again.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr stripped
}
if {$stripped == 0} {
  puts "global route check: FAIL, no routed net in $::env(ODB_FILE)"
  exit 1
}
puts "global route check: detailed wires of $stripped nets set aside"
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_FILE) -verbose
puts "global route check: finished"
