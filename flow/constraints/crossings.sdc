# Clock-domain crossings

# Each group in clock_groups is asynchronous to the others, and every crossing
# between them goes through sync_2ff, reset_sync or the link FIFO.
foreach from_group $clock_groups {
  foreach to_group $clock_groups {
    if {$from_group eq $to_group} continue
    # Crossing: bounded to one period of the fastest clock
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from_group] -to [get_clocks $to_group]
    # Crossing: the synchronizer takes care of hold
    set_false_path -hold -from [get_clocks $from_group] -to [get_clocks $to_group]
  }
}

# EXTEST
# Under EXTEST the boundary register drives the output pins from tck
# registers. Pins whose budget already counts from tck (tdo, and the link
# pins where link_output_clock is tck) are left alone, and out_clk carries a
# generated clock.
set extest_pins {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in {tdo out_clk}} continue
  if {[string match rx_data* $name] && $link_output_clock eq "tck"} continue
  lappend extest_pins $port
}
if {$extest_timed} {
  # In the TAP mode the board tester samples these pins on TCK, so they get
  # half a TCK period from the update register, beside their function
  # budgets.
  set_output_delay -clock tck -max [expr {0.5 * $tck_period}] -add_delay $extest_pins
  set_output_delay -clock tck -min 0.0 -add_delay $extest_pins
  # Function registers reach the same pins through the EXTEST multiplexer,
  # but the tester samples them on TCK only under EXTEST, when the boundary
  # register drives them, and the function budgets are judged in the func
  # and mbist modes. Held to the crossing bound against the TCK budget,
  # spi_miso missed by 47.8 ns (signoff-04), so function launches into these
  # pins are false in this mode.
  set function_clocks {}
  foreach group $clock_groups {
    foreach clock_name $group {
      if {$clock_name ne "tck"} {
        lappend function_clocks $clock_name
      }
    }
  }
  set_false_path -from [get_clocks $function_clocks] -to $extest_pins
  # The opposite mix: the update register (tck) into the function budgets of
  # the output port, which count from out_clk. Under EXTEST the tester
  # samples those pins on TCK (the budget above), and out_clk times them only
  # in func and mbist. Held to the crossing bound, out_data[13] missed by
  # 7.65 ns (signoff-04). No register is clocked by out_clk, so the clock
  # pair names these paths alone.
  set_false_path -from [get_clocks tck] -to [get_clocks out_clk]
} else {
  # In the other modes EXTEST is never loaded, and the loop above would hold
  # the tck paths to these pins to the crossing bound against their function
  # budgets, so they are false there.
  set_false_path -from [get_clocks tck] -to $extest_pins
}
