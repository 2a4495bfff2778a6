# Times in ps. Read after sgu_top.sdc, whose clocks and mode it uses.

# SCAN PORTS
# Chains 0 to 59 shift on clk and chain 60 on pclk. The chain ports are timed in every mode
# against their own clock, with half its period outside.
set clk_chains {}
for {set chain 0} {$chain < 60} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in [get_ports [lmap chain $clk_chains {string cat scan_in\[ $chain \]}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {string cat scan_out\[ $chain \]}]]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_in[60]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[60]}]
set_output_delay {*}$outside -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[60]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[60]}]

# SCAN ENABLE
# Only the layout mode leaves scan_en free. The partitions keep 70% of the cycle for their own
# scan_en trees, so the top gives the port 10%.
if {$sdc_mode eq "layout"} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max [expr {0.1 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
