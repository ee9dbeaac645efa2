# Timing repair on the placed design, clocks ideal

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build_dir/placed.odb
source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] strict_sdc.tcl]
source [file join [file dirname [info script]] path_summary.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports_dir $build_dir/reports
file mkdir $reports_dir
estimate_parasitics -placement
report_path_summary slow $reports_dir/placed_paths.txt

# Fanout trees again
# The placement's repair_design built its fanout trees from sg13g2_buf_1,
# which takes 0.5 to 1.5 ns a stage on these loads. They are taken out and
# built again from stronger buffers. The divided clock is defined on the
# divider's buffer and the chains end on the scan output buffers, so those
# stay, and only while no repair runs: a fixed load stops repair_design
# (RSZ-3006).
set kept_cells [get_cells {u_core.u_divider.u_buf u_core.g_scan_out*}]
set_dont_touch $kept_cells

# remove_buffers queries with an empty list, which the strict query refuses
rename ::get_cells ::strict_get_cells
rename ::strict_sdc_get_cells ::get_cells
remove_buffers
rename ::get_cells ::strict_sdc_get_cells
rename ::strict_get_cells ::get_cells

unset_dont_touch $kept_cells
set_dont_use {sg13g2_buf_1}
# Long wires are buffered here on the placement's estimate, with the same
# length and margins as at global route, where repair_design took 66 minutes
# for 1,500 buffers on the routes' estimate. Done here it leaves 861 to do
# there, in 38 minutes, and the worst slack after the global route's repair
# comes out 0.63 ns better (pass F against pass E).
repair_design -max_wire_length 600 -slew_margin 25 -cap_margin 25

# Repair
# The decoder paths miss by far more than sizing can recover, and the
# repair then cycles on them without end, so it stops after 800 iterations.
# What remains goes to the RTL as pipelining work. Gate cloning hung on
# this design.
set_dont_touch $kept_cells
repair_timing -setup -skip_last_gasp -skip_gate_cloning -max_iterations 800 -max_utilization 60 -verbose
puts "rebuffer chains: [remove_rebuffer_chains] cells removed"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
unset_dont_touch $kept_cells

write_db $build_dir/resized.odb

# Reports
estimate_parasitics -placement
report_path_summary slow $reports_dir/resize_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports_dir/resize_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports_dir/resize_hold.rpt
puts [format "setup WNS (slow): %.3f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts [format "setup TNS (slow): %.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts [format "hold WNS (fast): %.3f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
puts [format "hold TNS (fast): %.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]}]]
report_design_area
