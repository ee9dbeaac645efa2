# Input link

set link_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock rx_clk -max $link_input_delay $link_inputs
set_input_delay -clock rx_clk -min 0.0 $link_inputs

# The sender samples rx_stall on its own rx_clk and reacts within 8 cycles.
# We give it 3.0 ns of setup in function, which leaves the chip 7.0 ns.
# In the TAP mode the board tester samples rx_stall on TCK alone, under
# EXTEST (crossings.sdc), and function launches into it are false there, so
# an rx_clk budget would time only the update register (tck) against a
# clock that nothing samples it on (-2.648 ns on pass F's final database).
if {!$extest_timed} {
  set_output_delay -clock rx_clk -max $rx_stall_delay [get_ports rx_stall]
  set_output_delay -clock rx_clk -min 0.0 [get_ports rx_stall]
}

# rx_data drive only under EXTEST, and rx_data[15:8] also as scan outputs
set link_outputs [get_ports {rx_data[*]}]
set_output_delay -clock $link_output_clock -max $link_output_delay $link_outputs
set_output_delay -clock $link_output_clock -min 0.0 $link_outputs
