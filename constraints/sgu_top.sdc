# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# MODE
# Sign-off reads this file once for each of its modes, func and shift. The layout flow reads it
# without a mode: func timing with scan_en left free, so that repair also sees the scan paths
# for hold.
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode layout
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set pclk_period 10000
} else {
  set clk_period 943
  set pclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The queue SRAMs have a typical view only, so their delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# TEST CONTROLS
if {$sdc_mode eq "func"} {
  # Functional operation: no shift, and every register on its synchronized reset.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: chains shift with the reset bypass selected and both resets held inactive by the tester.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports presetn]
} else {
  # Layout: the reset bypass is timed in neither sign-off mode (in shift both resets are held),
  # so test_mode keeps its functional value here too.
  set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The port budgets are the specification's shares of the functional periods. In shift the same
# shares apply to the slower clocks.
set clk_scale [expr {$clk_period / 943.0}]
set pclk_scale [expr {$pclk_period / 10000.0}]

# REQUEST AND RETURN PORTS
set core_inputs [get_ports {req_valid req_opcode[*] req_mask[*] req_base[*] req_index[*] req_data[*] ret_ready}]
set core_outputs [get_ports {req_ready ret_valid ret_data[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {425 * $clk_scale}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {470 * $clk_scale}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max [expr {4000 * $pclk_scale}] $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max [expr {4000 * $pclk_scale}] $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# RESETS
if {$sdc_mode ne "shift"} {
  # rst_n and presetn are asynchronous and reach only their two-flop synchronizers. Bound them to
  # one core period so that assertion is seen within a known time, and leave hold to the synchronizer.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Every crossing is a synchronizer or a word held stable by the
# request and acknowledge handshake until its synchronized control has crossed, so a bound of one
# core period keeps the data ahead of the control; hold is left to the handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
