# Clocks

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Crossings and asynchronous inputs are bounded by one period of the mode's
# fastest clock
set crossing_bound [expr {min($core_period, $rx_period, $tck_period)}]

# The divided clock is defined on the buffer after the toggle register,
# because the tree builder crashes on a clock created at a register output.
create_generated_clock -name core_clk_div2 -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_core.u_divider.u_buf/X]

# out_clk leaves a register on the falling edge of core_clk and rises half a
# core_clk period before every rising edge of core_clk_div2 (core_clk edges 4, 6, 8).
create_generated_clock -name out_clk -source [get_ports core_clk] -edges {4 6 8} \
  [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree, out_clk read no latency through its register and pad,
  # while the output data carried 4.5 to 6.1 ns of pad delay into 10 pF, and
  # the output ports read -2.0 ns (resize-01). out_clk takes the latency that
  # the routed chip measures at the slow corner beyond the output registers'
  # own clock: 8.37 ns at its pin against 3.90 ns at the registers (setup
  # report of signoff-08). Sign-off reads propagated clocks only.
  set_clock_latency 4.46 [get_clocks out_clk]
}
