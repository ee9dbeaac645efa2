# Placement, scan stitching and the placed reports

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build_dir/pdn.odb
source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] clock_domain.tcl]
source [file join [file dirname [info script]] strict_sdc.tcl]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Global placement
# Timing-driven placement stays off: with the scan flops in, it has stopped
# on this kit.
source [file join [file dirname [info script]] layers.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
global_placement -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design

# Tie cells
# Synthesis leaves one tie cell for each constant, so the tied resets of
# the flops without a reset (8,176 pins) were one net across the die.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Scan chains
# Flops are split into eight regions of equal count by alternate median cuts
# in x, y and x, and each chain is ordered by nearest neighbour within each
# clock domain: rx_clk, then core_clk, then the output registers, which
# take core_clk_div2 in the function modes. A lockup latch goes in at each
# change of domain. Falling-edge flops follow the chain's first core_clk
# flop. At the head of a chain the scan input, which the tester
# drives 20 ns into the 40 ns shift cycle, met their falling edge with
# nothing to spare (signoff-03).
# Every chain starts on an rx_clk flop. Its scan input is an rx_data pin,
# which in the function modes is timed against rx_clk: into a core_clk flop
# the same pin was a crossing, bounded by 8.47 ns from the rx_clk edge, and
# the delay cells that the shift-hold stage puts ahead of a core_clk chain
# head (behind a 3.6 ns tree) broke that bound by 1.12 ns (groute-07). The
# rx_clk tree is about 1.4 ns deep, so fewer delay cells are needed, and the
# path stays inside rx_clk. A region without rx_clk flops takes the one
# nearest its scan input's pad from the region with the most.
# The output registers' core_clk_div2 edge comes about 0.7 ns after the
# core_clk edge of the flop before them, and a direct link missed hold by
# 0.646 ns in the function modes (droute-09), so they count as a domain of
# their own and the latch holds the bit for half a period.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set domain [clock_domain $inst]
  if {$domain eq {core_clk rise} && [clocked_through $inst u_core.u_out_clock_mux.u_cell]} {
    set domain {core_clk_div2 rise}
  }
  lappend flops [list $inst $x $y $domain]
}

proc split_half {items index} {
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

set regions [list $flops]
foreach index {1 2 1} {
  set next {}
  foreach region $regions {
    lappend next {*}[split_half $region $index]
  }
  set regions $next
}

# Chains 0 to 7 take their scan inputs from rx_data[0] to rx_data[7], which
# sit from south to north on the west side, so regions go in that order too.
set ranked {}
foreach region $regions {
  set sum 0
  foreach flop $region {
    incr sum [lindex $flop 2]
  }
  lappend ranked [list [expr {$sum / [llength $region]}] $region]
}
set regions {}
foreach entry [lsort -integer -index 0 $ranked] {
  lappend regions [lindex $entry 1]
}

proc domain_members {region domain} {
  set members {}
  foreach flop $region {
    if {[lindex $flop 3] eq $domain} {
      lappend members $flop
    }
  }
  return $members
}

for {set chain 0} {$chain < 8} {incr chain} {
  if {[llength [domain_members [lindex $regions $chain] {rx_clk rise}]]} continue
  lassign [[$block findInst u_pad_rx_data_$chain] getLocation] pad_x pad_y
  set donor -1
  set most 1
  for {set other 0} {$other < 8} {incr other} {
    set count [llength [domain_members [lindex $regions $other] {rx_clk rise}]]
    if {$count > $most} {
      set donor $other
      set most $count
    }
  }
  if {$donor < 0} {
    error "chain $chain: no region has an rx_clk flop to spare for its head"
  }
  set best ""
  set best_distance -1
  foreach flop [domain_members [lindex $regions $donor] {rx_clk rise}] {
    set distance [expr {abs([lindex $flop 1] - $pad_x) + abs([lindex $flop 2] - $pad_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set donor_region [lindex $regions $donor]
  set index [lsearch -exact $donor_region $best]
  lset regions $donor [lreplace $donor_region $index $index]
  lset regions $chain [concat [lindex $regions $chain] [list $best]]
  puts "scan chains: chain $chain takes [[lindex $best 0] getName] from region $donor as its rx_clk head"
}

proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set position 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item inst x y
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set tie_master [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set record [open $build_dir/scan_chains.txt w]
set lengths {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_rx_data_$chain]
  set scan_in [[$pad findITerm p2c] getNet]
  lassign [$pad getLocation] x y

  set ordered {}
  set falling {}
  foreach domain {{rx_clk rise} {core_clk fall} {core_clk rise} {core_clk_div2 rise}} {
    set members {}
    foreach flop [lindex $regions $chain] {
      if {[lindex $flop 3] eq $domain} {
        lappend members $flop
      }
    }
    if {[llength $members] == 0} continue
    if {$domain eq {core_clk fall}} {
      set falling $members
      continue
    }
    set members [nearest_order $members $x $y]
    if {[llength $falling]} {
      lassign [lindex $members 0] first x y
      set falling [nearest_order $falling $x $y]
      set members [concat [lrange $members 0 0] $falling [lrange $members 1 end]]
      set falling {}
    }
    lappend ordered {*}$members
    lassign [lindex $members end] last x y
  }
  if {[llength $falling]} {
    error "chain $chain has falling-edge flops but no core_clk rising flop to follow"
  }
  if {[lindex $ordered 0 3] ne {rx_clk rise}} {
    error "chain $chain does not start on an rx_clk flop"
  }

  puts $record "chain $chain scan_in rx_data\[$chain\] scan_out u_core.g_scan_out\[$chain\].u_buf length [llength $ordered]"
  set previous_net $scan_in
  set previous_domain ""
  set previous_inst ""
  set chain_lockups 0
  foreach flop $ordered {
    lassign $flop inst x y domain
    if {$previous_domain ne "" && [lindex $previous_domain 0] ne [lindex $domain 0]} {
      # Lockup latch: open while the launching clock is low, so the
      # capturing domain sees the bit half a period late.
      set suffix [expr {$chain_lockups == 0 ? $chain : "${chain}_$chain_lockups"}]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$suffix"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$suffix"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$suffix"]
      [$tie findITerm L_HI] connect $tie_net
      connect_pin $latch RESET_B $tie_net
      connect_pin $latch D $previous_net
      connect_pin $latch GATE_N [[$previous_inst findITerm CLK] getNet]
      lassign [$previous_inst getLocation] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      $tie setLocation $latch_x $latch_y
      $tie setPlacementStatus PLACED
      set previous_net [output_net $latch Q]
      puts $record "  scan_lockup_$suffix lockup [join $previous_domain { }] to [join $domain { }]"
      incr lockups
      incr chain_lockups
    }
    connect_pin $inst SCD $previous_net
    puts $record "  [$inst getName] [join $domain { }]"
    set previous_net [output_net $inst Q]
    set previous_domain $domain
    set previous_inst $inst
  }
  connect_pin [$block findInst "u_core.g_scan_out\\\[$chain\\\].u_buf"] A $previous_net
  lappend lengths [llength $ordered]
}
close $record
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan chains: lengths %s, spread %.2f%%, lockup latches %d" $lengths \
  [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/placed.odb
write_verilog $build_dir/placed.v

# Reports
set failures {}
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $build_dir/place_hold.rpt
puts [format "setup WNS (slow): %.3f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
puts [format "setup TNS (slow): %.3f ns" [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
puts [format "hold WNS (fast): %.3f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
report_design_area

check_setup -verbose > $build_dir/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $build_dir/place_unconstrained.rpt

# Two kinds of port are listed there without being a fault: out_clk, which
# carries its generated clock, and a port that no pad drives.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set findings 0
set report [open $build_dir/place_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    if {$name in $clock_ports} continue
    set driven 0
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin direction] in {output bidirect}} {
        set driven 1
      }
    }
    if {!$driven} continue
  }
  puts "unconstrained: $name"
  incr findings
}
close $report
if {$findings} {
  lappend failures "$findings unconstrained or unclocked endpoints, see place_unconstrained.rpt"
}

# Macros must sit in the core without overlaps
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
