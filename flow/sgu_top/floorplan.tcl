# Constraints are checked on the netlist as synthesized, since scan inputs stay open until the
# chains are stitched.
source $::env(PROJECT_FLOW)/common/check_constraints.tcl
source $::env(PROJECT_FLOW)/common/scan_swap.tcl
