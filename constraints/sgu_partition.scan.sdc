# CLOCK
# The clock and its mode come from sgu_partition.sdc, read first.
set clk_period [get_property [get_clocks clk] period]

# DRIVERS AND LOADS
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 3 $scan_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan_en fans out to every scan flop and clock gate, so the partition keeps 70% of the cycle
# for its buffer tree.
set_input_delay {*}$outside -max [expr {0.30 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Chain ends, from and to the top's scan ports through the spine.
set_input_delay {*}$outside -max [expr {0.70 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.70 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
