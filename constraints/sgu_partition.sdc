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

# CLOCK
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
  # Functional mode: scan multiplexers take functional data and clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set slot_inputs [get_ports {rst_n slot_req_*}]
set slot_outputs [get_ports {slot_rsp_* credit_return* event_bank_stall}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $slot_inputs
set_load 3 $slot_outputs

# PORT BUDGETS
# Every partition pin is registered on both sides, and the spine takes 70% of the cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.70 * $clk_period}]

# Slot requests and the synchronized core reset, from the top's issue registers.
set_input_delay {*}$outside -max $port_budget $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs

# Slot responses, credit returns and stall events, to the top's return and credit registers.
set_output_delay {*}$outside -max $port_budget $slot_outputs
set_output_delay {*}$outside -min 0 $slot_outputs
