# Clock tree, early SRAM clocks, repair with propagated clocks

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $build_dir/resized.odb
source [file join [file dirname [info script]] read_views.tcl]
source [file join [file dirname [info script]] strict_sdc.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set reports_dir $build_dir/reports
file mkdir $reports_dir

# SRAM clock pins off the tree
# The SRAM inputs need up to 1.05 ns of hold at the slow corner, so their
# clock pins are hung about 0.7 ns up the tree once it is built. Each pin's
# flops are the other sinks of its net before the tree. A BIST clock pin
# follows its port's clock pin.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set flops {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "CLK" && ![$master isBlock]} {
        lappend flops [[$sink getInst] getName]
      }
    }
    set bist_pin [string map {_CLK _BIST_CLK} $pin]
    set bist_iterm [$inst findITerm $bist_pin]
    if {$bist_iterm ne "NULL" && [$bist_iterm getNet] eq $net} {
      $bist_iterm disconnect
    } else {
      set bist_pin ""
    }
    lappend sram_pins [list [$inst getName] $pin [$net getName] $flops $bist_pin]
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $sram_pins]"

# Ungated branch
# The tree builder balances each net on its own, so the lane trees below
# the clock gates do not arrive with the ungated registers. Every ungated
# sink of core_clk is moved behind one buffer, which the tree builder takes
# for a branch of its own like a clock gate, because its cell is not one of
# the tree's buffers.
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set ungated_loads {}
set ungated_x 0.0
set ungated_y 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  lappend ungated_loads [iterm_pin $iterm]
  set ungated_iterm $iterm
  lassign [iterm_center $iterm] x y
  set ungated_x [expr {$ungated_x + $x}]
  set ungated_y [expr {$ungated_y + $y}]
}
set ungated_x [expr {$ungated_x / [llength $ungated_loads]}]
set ungated_y [expr {$ungated_y / [llength $ungated_loads]}]
insert_buffer -net [get_nets [$root_net getName]] -load_pins $ungated_loads -buffer_cell sg13g2_buf_2 \
  -buffer_name clock_ungated -net_name clock_ungated_net -location [list $ungated_x $ungated_y]
set ungated_buffer [[[[$ungated_iterm getNet] getFirstOutput] getInst] getName]
puts "ungated sinks behind $ungated_buffer: [llength $ungated_loads]"

# Tree
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so leaf
# clusters stay at 8 sinks and the root is buffered every 100 um.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Ungated head
# The head stays a buf_2 through the tree builder, so that it is taken for a
# branch of its own. Left so, it drove the ungated root's 308 fF at 0.98 ns of
# slew and 0.76 ns of delay at the slow corner (signoff-08), so it now gets the
# tree's root cell, and the branch balance below makes up the delay.
[$block findInst $ungated_buffer] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]

# The tree's buffers are legalized before the branches are measured. With
# one legalization after the balance chains, cells moved up to 225 um and
# lane 1's branch came 0.67 ns late (RTL 99549fc).
detailed_placement
estimate_parasitics -placement
write_db $build_dir/cts_tree.odb

# Branch balance
# Each branch head (the ungated buffer and the lane clock gates) gets a
# chain of buffers ahead of it until its registers' mean arrival meets the
# latest branch's. A chain is built in rounds, from the delay that its first
# buffer adds. Eight rounds are allowed: the 40-register clone of lane 3's
# gate starts 1.6 ns early, and after four it was still 0.34 ns short of the
# check below (release 1.2's second layout).
proc branch_registers {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set registers {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [$load findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend registers [$load getName]
      }
    }
  }
  return $registers
}

set heads [list $ungated_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend heads [$inst getName]
  }
}
set branches {}
set target 0.0
foreach head $heads {
  set registers [branch_registers $head]
  set head_pin [get_pins $head/[expr {$head eq $ungated_buffer ? "A" : "CLK"}]]
  set mean [mean_arrival $registers CLK]
  lappend branches [list $head $head_pin [expr {$mean - [pin_arrival $head_pin]}]]
  set target [expr {max($target, $mean)}]
  puts [format "branch %-40s registers %5d mean %.3f ns" $head [llength $registers] $mean]
}

set chain_index 0
foreach branch $branches {
  lassign $branch head head_pin offset
  set iterm [[$block findInst $head] findITerm [get_property $head_pin lib_pin_name]]
  lassign [iterm_center $iterm] x y
  for {set round 0} {$round < 8} {incr round} {
    set before [pin_arrival $head_pin]
    set gap [expr {$target - ($before + $offset)}]
    if {$gap < 0.04} break
    set step [expr {$round == 0 ? 1 : max(1, int(floor($gap / $stage_delay)))}]
    for {set k 0} {$k < $step} {incr k} {
      insert_buffer -net [get_nets -of_objects $head_pin] -load_pins $head_pin -buffer_cell sg13g2_buf_2 \
        -buffer_name clock_balance_$chain_index -net_name clock_balance_net_$chain_index -location [list $x $y]
      incr chain_index
    }
    estimate_parasitics -placement
    set after [pin_arrival $head_pin]
    if {$round == 0} {
      set stage_delay [expr {max(0.03, $after - $before)}]
    }
  }
  puts [format "branch %-40s mean now %.3f ns (target %.3f)" $head [expr {[pin_arrival $head_pin] + $offset}] $target]
}
puts "balance buffers: $chain_index"

# The chains go where their gate stands, so that legalizing moves them
# little. A buffer placed 2 um below lane 2's gate landed far away and made
# the lane 1.3 ns late.
detailed_placement
estimate_parasitics -placement
foreach branch $branches {
  lassign $branch head head_pin offset
  puts [format "branch %-40s mean after legalizing %.3f ns" $head [expr {[pin_arrival $head_pin] + $offset}]]
}

# Divided clock
# core_clk_div2 leaves the divider's register, so its registers arrive a
# register, a buffer and the test clock mux after core_clk's, and the
# merger's words into them missed hold by a nanosecond. The divider's
# registers (and the inverter of its falling-edge one) move up the tree by
# that delay. out_clk and the output data move together, so the output port
# keeps its timing.
set ungated_tree [tree_nets [[[$block findInst $ungated_buffer] findITerm X] getNet]]
set core_mean [mean_arrival [branch_registers $ungated_buffer] CLK]
set divider_pins {}
foreach inst [$block getInsts] {
  if {![string match {u_core.u_divider.*} [$inst getName]] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  set driver [[[$clock_iterm getNet] getFirstOutput] getInst]
  if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    lappend divider_pins [$driver findITerm A]
  } else {
    lappend divider_pins $clock_iterm
  }
}
set toggle_pin [lindex $divider_pins 0]
set divided_mean [mean_arrival [branch_registers u_core.u_out_clock_mux.u_cell] CLK slow core_clk_div2]
if {$divided_mean <= 0.0 || $core_mean <= 0.0} {
  error "no clock arrivals at the core_clk or core_clk_div2 registers"
}
set wanted [expr {[pin_arrival [iterm_pin $toggle_pin]] - ($divided_mean - $core_mean) - 0.1}]
lassign [iterm_center $toggle_pin] x y
set best ""
set best_cost 0
foreach candidate $ungated_tree {
  lassign $candidate net arrival driver_x driver_y loads
  if {$loads >= 7} continue
  # Only the ungated branch's own buffers serve. On a net that also feeds a
  # lane gate, the divider's wire delayed that lane by 1.3 ns.
  if {[[[$net getFirstOutput] getInst] getMaster] ni [list [[ord::get_db] findMaster sg13g2_buf_8] [[ord::get_db] findMaster sg13g2_buf_16]]} continue
  set cost [expr {abs($arrival - $wanted) * 1000.0 + abs($driver_x - $x) + abs($driver_y - $y)}]
  if {$best eq "" || $cost < $best_cost} {
    set best $net
    set best_cost $cost
  }
}
foreach iterm $divider_pins {
  $iterm disconnect
  $iterm connect $best
}
estimate_parasitics -placement
puts [format "core_clk_div2 registers: mean %.3f ns before, %.3f ns now, core_clk %.3f ns" $divided_mean \
  [mean_arrival [branch_registers u_core.u_out_clock_mux.u_cell] CLK slow core_clk_div2] $core_mean]

# The branches must still meet after the move
foreach branch $branches {
  lassign $branch head head_pin offset
  set mean [expr {[pin_arrival $head_pin] + $offset}]
  if {abs($mean - $target) > 0.3} {
    error [format "branch %s arrives at %.3f ns, %.3f ns from the target" $head $mean [expr {$mean - $target}]]
  }
}

# Early SRAM clocks
# Each SRAM clock pin goes onto the tree net nearest to it whose driver
# arrives 0.7 ns (plus 0.1 ns for the new wire) before its flops' mean, among
# nets with room for one more load.
set sram_lead 0.8
foreach entry $sram_pins {
  lassign $entry inst_name pin net_name flops bist_pin
  set target [expr {[mean_arrival $flops CLK] - $sram_lead}]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [iterm_center $iterm] x y
  set best ""
  set best_cost 0
  foreach candidate [tree_nets [$block findNet $net_name]] {
    lassign $candidate net arrival driver_x driver_y loads
    if {$loads >= 8} continue
    set cost [expr {abs($arrival - $target) * 1000.0 + (abs($driver_x - $x) + abs($driver_y - $y)) / 2.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $iterm connect $best
  if {$bist_pin ne ""} {
    [[$block findInst $inst_name] findITerm $bist_pin] connect $best
  }
}
estimate_parasitics -placement
report_sram_clocks $sram_pins $reports_dir/cts_sram_clocks_tree.txt

# Early rx_stall clock
# rx_stall leaves its register through the EXTEST multiplexer and a pad into
# 10 pF, and must reach the pin within 7 ns of rx_clk there. The rx_clk tree
# took 0.9 ns of that below its first buffer (signoff-03: -0.45 ns), so the
# register moves onto that buffer's net. The sign-off configuration lists it
# as clocked apart for pin timing, and hold repair below covers its scan
# neighbour.
set stall_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_core.u_link.rx_stall$*}]
if {[llength $stall_flops] != 1} {
  error "rx_stall register not found: $stall_flops"
}
set stall_clock [[$block findInst [lindex $stall_flops 0]] findITerm CLK]
set stall_net [$stall_clock getNet]
while 1 {
  set driver [[$stall_net getFirstOutput] getInst]
  if {[$driver getName] eq "u_pad_rx_clk"} {
    error "rx_stall register hangs on the rx_clk pad"
  }
  set upstream [[$driver findITerm A] getNet]
  if {[[[$upstream getFirstOutput] getInst] getName] eq "u_pad_rx_clk"} break
  set stall_net $upstream
}
set stall_before [pin_arrival [iterm_pin $stall_clock] slow rx_clk]
$stall_clock disconnect
$stall_clock connect $stall_net
estimate_parasitics -placement
puts [format "rx_stall register on %s: clock %s ns, was %s ns" [$stall_net getName] \
  [pin_arrival [iterm_pin $stall_clock] slow rx_clk] $stall_before]

# Constraints with the tree
# Port budgets count from the clock at the pad, so the SDC is read again
# with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source [file join [file dirname [info script]] flow_exceptions.tcl]
estimate_parasitics -placement

# Repair
# With the tree in, buffering stalled for ten minutes on its first endpoint,
# so setup repair after the tree only removes buffers, sizes and swaps pins.
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp -max_iterations 800 -max_utilization 65 -verbose
puts "rebuffer chains: [remove_rebuffer_chains] cells removed"
repair_timing -hold -hold_margin 0.05 -max_utilization 65
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb

# Reports
estimate_parasitics -placement
report_clocks $reports_dir/cts_clocks.txt
report_sram_clocks $sram_pins $reports_dir/cts_sram_clocks.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports_dir/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports_dir/cts_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 20 -digits 3 > $reports_dir/cts_hold_slow.rpt
foreach {scene check} {slow max fast min slow min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts [format "%s WNS (%s): %.3f ns, TNS %.3f ns" $name $scene \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $scene] $check]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check]}]]
}
report_design_area
