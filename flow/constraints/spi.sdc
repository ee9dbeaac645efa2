# SPI register port

# The SPI inputs are sampled by core_clk through two-flop synchronizers, and
# every SCK phase lasts at least five core_clk cycles. Bound each input to one
# period of the fastest clock and leave hold out.
set spi_inputs [get_ports {spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock core_clk 0.0 $spi_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# spi_miso leaves a core_clk register and is read by the host four core_clk
# cycles later, so only a bound of one period is kept. The bound names its
# clock, because under EXTEST the pin is also timed from tck.
# In the TAP mode the tester samples spi_miso on TCK alone, under EXTEST
# (crossings.sdc), and function launches into it are false there, so a
# core_clk budget would hold only the update register (tck) to the crossing
# bound against a clock that nothing samples it on (-0.093 ns on pass F's
# final database).
if {!$extest_timed} {
  set_output_delay -clock core_clk 0.0 [get_ports spi_miso]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports spi_miso]
  set_false_path -hold -from [get_clocks core_clk] -to [get_ports spi_miso]
}
