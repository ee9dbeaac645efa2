# Global routing, antenna repair and the routed estimate

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build_dir/shift_hold.odb
source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] strict_sdc.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] flow_exceptions.tcl]
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] corner_rc.tcl]
set_corner_rc
source [file join [file dirname [info script]] layers.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports_dir $build_dir/reports
file mkdir $reports_dir

# Wall time of each step, for the run records
set ::stage_start [clock seconds]
proc step_time {step} {
  puts [format "groute step %s done at %d s" $step [expr {[clock seconds] - $::stage_start}]]
}

# The clock tree stays where the tree stage put it. Legalizing around the
# repair's buffers moved tree buffers, and one lane 3 leaf net grew from
# 269 to 477 fF: that leaf's registers came 0.8 ns late at the fast corner,
# which the hold repair then paid for on lane 3's data paths.
set tree_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    incr tree_cells
  }
}
if {$tree_cells < 100} {
  error "only $tree_cells clock tree cells found to hold in place"
}
puts "clock tree cells held in place: $tree_cells"

# Raster read data
# Each B_DOUT pin of a raster SRAM drives one register, up to 300 um away,
# and two such wires reached 74 fF once extracted, against the macro's
# 64 fF (signoff-04). A buffer at every pin whose load lies more than 100 um
# away takes the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *_256x32_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set location [[$load getInst] getLocation]
      set far [expr {max($far, abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y))}]
    }
    if {$far <= 100 * $dbu} continue
    # insert_buffer stops with signal 11 when it has to make the names itself
    incr macro_buffers
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
      -buffer_name raster_dout_buf_$macro_buffers -net_name raster_dout_$macro_buffers \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
puts "raster read data buffers: $macro_buffers"
detailed_placement -max_displacement {1500 300}
step_time raster_buffers

# Layer adjustments
# Crowded Metal2 slows detailed routing most, so the lower layers keep the
# most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $reports_dir/groute_congestion.rpt -allow_congestion -verbose
step_time global_route

# Repair on the global routes
# Without it the routed database missed by 6.7 ns at sign-off (signoff-01):
# lane 3's engine nets run 300 um through the strip's congestion and reach
# 150 to 250 fF on single-drive gates, the BIST enables run 2 mm to eight
# SRAMs from one buffer (4.7 ns slew), and the lane reset goes through one
# o21ai_1 into 207 fF. The global-route estimate already saw -4.19 ns there.
# The estimate takes each corner's scaled capacitance (corner_rc.tcl), which
# brings the worst path to -5.41 ns against -6.68 ns extracted. Long nets
# still carry about a fifth more once extracted, with the coupling, so slew
# and load keep a 25% margin and setup a 0.8 ns one.
# The divider's buffer and the scan output buffers stay through setup
# repair; repair_design must see them free, since a fixed load stops it
# (RSZ-3006), as in the resize stage.
set kept_cells [get_cells {u_core.u_divider.u_buf u_core.g_scan_out*}]

estimate_parasitics -global_routing
# No net runs longer than 600 um unbuffered. Lane 2's worst routed path hung
# 243 fF on an o21ai_1 (signoff-03), whose slew was 3.6 ns once extracted.
repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 600 -max_utilization 70 -verbose
global_route -start_incremental
# Buffers on long wires land where the wire crosses an SRAM or the
# keep-out, up to 250 um from the nearest row, beyond the legalizer's
# default reach (DPL-0036 on five of them).
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
step_time repair_design
puts [format "after repair_design: setup WNS (slow) %.3f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
set_dont_touch $kept_cells
# The setup margin is the estimate's measured error: lane 2's worst path read
# about -0.8 ns here and -1.41 ns at sign-off (groute-06, signoff-03).
repair_timing -setup -setup_margin 0.8 -skip_last_gasp -skip_gate_cloning -max_iterations 600 -max_utilization 70 -verbose
step_time repair_timing_setup
puts "rebuffer chains: [remove_rebuffer_chains] cells removed"
# A hold margin of 0.05 ns left lane 1's engine 0.054 ns short at the fast
# corner after routing (signoff-03), so the margin is 0.12 ns at both corners.
repair_timing -hold -hold_margin 0.12 -max_utilization 70
step_time repair_timing_hold
global_route -start_incremental
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/groute_congestion_repaired.rpt
unset_dont_touch $kept_cells

# SRAM diodes
# They go in after the repair, so that repair_design sees the nets without
# them. A diode can take a raster data net past the long-wire limit, and the
# buffer then placed on the straight line through the SRAM is legalized on
# the SRAM's far side, with the whole detour behind it (about 1 pF).
global_route -start_incremental
source [file join [file dirname [info script]] macro_diodes.tcl]
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/groute_congestion_diodes.rpt
step_time diodes

write_guides $build_dir/groute.guide

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
check_antennas -report_file $reports_dir/groute_antennas.rpt
step_time antennas

write_db $build_dir/groute.odb

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports_dir/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports_dir/groute_hold.rpt
foreach {scene check} {slow max fast min slow min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "%s WNS (%s): %.3f ns, TNS %.3f ns" $name $scene \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $check]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check]}]]
}
report_design_area
