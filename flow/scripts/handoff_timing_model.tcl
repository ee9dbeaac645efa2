# Liberty model of the chip at one corner, from the final database and its SPEF
#
# Every corner runs in its own session. With several corners loaded the
# model took the slow corner's delays at the fast one and hid hold.

set corner $::env(HANDOFF_CORNER)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Kit views of the corner
# The SRAMs are characterized at -55 C where the cells and pads are at -40 C.
switch -- $corner {
  slow_1p08V_125C {
    set io_corner slow_1p08V_3p0V_125C
    set sram_corner slow_1p08V_125C
    set spef slow
  }
  typ_1p20V_25C {
    set io_corner typ_1p2V_3p3V_25C
    set sram_corner typ_1p20V_25C
    set spef nominal
  }
  fast_1p32V_m40C {
    set io_corner fast_1p32V_3p6V_m40C
    set sram_corner fast_1p32V_m55C
    set spef fast
  }
  default {
    error "unknown corner $corner"
  }
}

read_db $::env(HANDOFF_ODB)

# Link data pins as inputs
# The make rule runs this script twice a corner, for the port report
# (HANDOFF_PORTS) and for the model (HANDOFF_LIB). The model writer skips
# inout ports, so in the model's session rx_data become inputs. The database
# is never written. The change must come before the timing graph exists,
# because on a built graph it crashed the delay calculator. STA-0440 then
# refuses the EXTEST output budget of these pins, which the model writer
# would set aside anyway.
set model_session [info exists ::env(HANDOFF_LIB)]
if {$model_session} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {rx_data\[*\]} [$bterm getName]]} {
      $bterm setIoType INPUT
    }
  }
  suppress_message STA 440
}

define_corners $corner
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach sram $srams {
  read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Function constraints on the routed clock tree
source [file join [file dirname [info script]] strict_sdc.tcl]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF_DIR)/goldenrod_mmr_$spef.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {!$model_session} {
  # Worst path at every port, with rx_data bidirectional as on the chip
  set ports_report $::env(HANDOFF_PORTS)
  puts "port timing to $ports_report"
  report_checks -path_delay max -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 > $ports_report
  report_checks -path_delay min -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3 >> $ports_report
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk rx_clk tck}} continue
    report_checks -path_delay max -from $port -format summary -digits 3 >> $ports_report
    report_checks -path_delay min -from $port -format summary -digits 3 >> $ports_report
  }
  exit
}

# Function model
set lib_file $::env(HANDOFF_LIB)
set lib_name goldenrod_mmr_$corner
write_timing_model -library_name $lib_name -cell_name goldenrod_mmr $lib_file

# Output port model
# The writer ties a register's arcs to its clock's own pins, and
# core_clk_div2 sits on an internal buffer, so the output port would get
# arcs from tck alone. A second model is written with the divided clock also
# named on the core_clk port and stopped there, so it times nothing more but
# gives core_clk as the related pin. Without its generated clock, out_clk is
# a plain output of the falling edge register. Only the output port's pins
# are taken from this model.
delete_generated_clock [get_clocks out_clk]
delete_generated_clock [get_clocks core_clk_div2]
create_generated_clock -name core_clk_div2 -source [get_ports core_clk] -master_clock core_clk -divide_by 2 -add \
  [list [get_pins u_core.u_divider.u_buf/X] [get_ports core_clk]]
set_propagated_clock [get_clocks core_clk_div2]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk_div2] [get_ports core_clk]
write_timing_model -library_name $lib_name -cell_name goldenrod_mmr $lib_file.output

# Output port pins into the function model
proc pin_group {text pin} {
  set first [string first "    pin(\"$pin\") \{\n" $text]
  if {$first < 0} {
    error "pin $pin is missing from a model"
  }
  set last [expr {[string first "\n    \}\n" $text $first] + 5}]
  return [list $first $last]
}

set in [open $lib_file]
set function_text [read $in]
close $in
set in [open $lib_file.output]
set output_text [read $in]
close $in

# The link pins must stay inout, as in the netlist.
if {[regexp {pin\("rx_data\[[0-9]+\]"\) \{\n *direction : input;} $function_text]} {
  error "the model lists rx_data as inputs"
}

# The pin groups name the table templates, so both headers must agree.
set header_end [string first "  cell (" $function_text]
if {[string range $function_text 0 $header_end] ne [string range $output_text 0 $header_end]} {
  error "the two models have different templates"
}

foreach port [get_ports -filter "direction == output" out_*] {
  set pin [get_full_name $port]
  lassign [pin_group $output_text $pin] first last
  set group [string range $output_text $first $last]
  lassign [pin_group $function_text $pin] first last
  set function_text [string replace $function_text $first $last $group]
  puts "model: $pin from the output port model"
}

set out [open $lib_file w]
puts -nonewline $out $function_text
close $out
file delete $lib_file.output
