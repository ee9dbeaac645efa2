# ECO on the routed database, timed on its own extraction

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build_dir/droute.odb
source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] strict_sdc.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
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
set start_time [clock seconds]
set unrouted_before [eco_unrouted_count]

# Parasitics of the routed database
# The route stage's own extraction is read instead of extracting here.
# Extraction orders every wire of the database and drops the router's
# minimum-area patches, and the router misreads the ordered wires (eco-04).
# The fill cells come out first, since the resizer stops on any edit made
# after the parasitics are set (EST-0104).
remove_fillers
if {![grt::have_routes]} {
  error "eco: droute.odb holds no global routes"
}
set placement [eco_snapshot]
# Started ahead of every edit, so that every net the edits change is
# routed again globally.
global_route -start_incremental
eco_clock_sink_buffers 150
foreach corner {slow fast} {
  set spef $build_dir/droute_spef/$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/droute.odb]} {
    error "eco: $spef is missing or older than droute.odb"
  }
  read_spef -corner $corner $spef
}
set before [eco_figures "before"]
report_check_types -scenes slow -max_slew -max_capacitance -violators > $reports_dir/eco_electrical_before.rpt

if {[eco_clean $before]} {
  puts "eco: nothing to fix, droute.odb passes through"
  eco_pass_through $build_dir
  exit 0
}

# Repair on the extracted parasitics
# With the source set to detailed routing the resizer keeps the extracted
# parasitics of every net that it does not touch, and estimates the nets it
# changes from their global routes (the guides stored by the route stages,
# with each corner's scaled capacitance). estimate_parasitics must not run
# here, because it would replace the extraction on every net.
# Setup repair only sizes. Its buffering builds trees from the stored
# global routes, which miss pins on this database (RSZ-0074), and removing
# a buffer merges the stored routes of two nets.
est::set_parasitics_src detailed_routing
set kept_cells [get_cells {u_core.u_divider.u_buf u_core.g_scan_out*}]

eco_macro_clock_buffers 0.2

eco_trim_hold_cells 0.1 0.05
eco_buffer_weak_drivers 100 0.5 150
eco_size_drivers
eco_buffer_slew slow
eco_buffer_slew fast
set_dont_touch $kept_cells
repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -skip_last_gasp -max_iterations 400 -max_utilization 70 -verbose
unset_dont_touch $kept_cells
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -verbose
eco_hold_delay 0.1 0.1
eco_figures "repaired (extraction, changed nets on global routes)"

# Placement of the new and resized cells
# Every other cell is LOCKED while the legalizer runs, so the routed
# neighbours and the clock tree stay where they are.
set changed [eco_changed_insts $placement]
puts "eco: [llength $changed] new or resized cells"
if {[llength $changed] == 0} {
  puts "eco: the repair changed nothing, droute.odb passes through"
  eco_pass_through $build_dir
  exit 0
}
set locked [eco_lock $changed]
detailed_placement -max_displacement {1500 300}
eco_unlock $locked
check_placement -verbose

# Routing of the touched nets
# The router's first three passes route only the nets without wires and
# hold every other wire as it is. The nets that the repair changed have
# lost their wires already, and those of moved cells lose them here.
set touched [eco_touched_nets $placement]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: wires of [llength $touched] touched nets destroyed, [eco_unrouted_count] nets to route"
global_route -end_incremental -allow_congestion
set route_args [list -droute_end_iter 64 -verbose 1]
eco_route $reports_dir/eco_drc.rpt $route_args

# Antennas on the new wires
if {[repair_antennas -ratio_margin 10]} {
  global_connect
  eco_route $reports_dir/eco_drc_antenna.rpt $route_args
}
check_antennas -report_file $reports_dir/eco_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
set unrouted_after [eco_unrouted_count]
puts "eco: unrouted nets $unrouted_before before, $unrouted_after after"
if {$unrouted_after > $unrouted_before} {
  error "eco: [expr {$unrouted_after - $unrouted_before}] more nets without wires than in droute.odb"
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction after the repair
# The database is written ahead of the extraction, which would reorder its
# wires, and takes its final name only once the comparison has passed.
set checked_db $build_dir/eco_unchecked.odb
write_db $checked_db
extract_corners $build_dir/eco_spef/after
set after [eco_figures "after"]
puts "eco: antenna nets [format %d $antenna_nets]"
set rejected [eco_worse $before $after]
if {$antenna_nets > 0} {
  lappend rejected "$antenna_nets nets over the antenna ratio"
}
if {[llength $rejected] > 0} {
  # The rejected result is kept for inspection, and the routed database
  # goes on to the final stage unchanged.
  file rename -force $checked_db $build_dir/eco_rejected.odb
  eco_pass_through $build_dir
  puts "eco: rejected ([join $rejected {, }]), kept as eco_rejected.odb; droute.odb passes through"
  exit 0
}
file rename -force $checked_db $build_dir/eco.odb

# Reports
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports_dir/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_electrical.rpt
report_design_area
puts "eco: [expr {([clock seconds] - $start_time) / 60}] minutes"
