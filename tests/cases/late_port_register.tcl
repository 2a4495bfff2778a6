# FAULT CASE
# Four buffers ahead of the clock pin of one input register of the partition, which delays
# its clock by about 100 ps at the slow corner.
set late_register {slot_bank[0]$_DFF_P_}
set clock_pin [get_pins $late_register/CLK]
set previous [get_nets -of_objects $clock_pin]
disconnect_pin $previous $clock_pin
for {set stage 0} {$stage < 4} {incr stage} {
  make_instance late_clock_buffer$stage [get_lib_cells */BUFx2_ASAP7_75t_R]
  set next [make_net late_clock_net$stage]
  connect_pin $previous late_clock_buffer$stage/A
  connect_pin $next late_clock_buffer$stage/Y
  set previous $next
}
connect_pin $previous $late_register/CLK
