# Figures, edit tracking and routing for the ECO stage

proc eco_figures {label} {
  set figures [dict create]
  foreach {name scene check} {setup slow max hold fast min} {
    set scene_object [sta::find_scene $scene]
    dict set figures ${name}_wns [expr {1e9 * [sta::worst_slack_scene $scene_object $check]}]
    dict set figures ${name}_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene_object $check]}]
  }
  dict set figures core_wns [eco_core_wns]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count stops this OpenROAD with signal 11
  # (in sta::CheckFanouts::check), so fanout is left to sign-off.
  puts [format "eco %s: setup WNS (slow) %.3f ns, TNS %.3f ns; hold WNS (fast) %.3f ns, TNS %.3f ns" $label \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
  puts [format "eco %s: setup WNS (slow) inside the core %.3f ns" $label [dict get $figures core_wns]]
  puts [format "eco %s: slew violations %d, capacitance %d" $label [dict get $figures slew] [dict get $figures cap]]
  return $figures
}

# Worst setup slack at the slow corner on an endpoint that is not a port
# and not an output register
# With both corners loaded the output ports read up to 1.5 ns worse than in
# the sign-off's one-corner sessions (runs/ports-01), and a change of a few
# ps there says nothing of the repair. The output registers' recovery on
# core_clk_div2 is misread the same way: droute-09's ECO read -0.748 ns at
# out_data[1]'s RESET_B, where the sign-off gives +1.34 ns on the same
# database, and the stage rejected a repair that had mended every other
# endpoint.
proc eco_core_wns {} {
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property [get_property $path_end endpoint] is_port]} continue
    if {[get_name [get_property $path_end endpoint_clock]] eq "core_clk_div2"} continue
    return [get_property $path_end slack]
  }
  error "eco: no setup path ends inside the core"
}

proc eco_clean {figures} {
  return [expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0
                && [dict get $figures slew] == 0 && [dict get $figures cap] == 0}]
}

# A result that is worse than the routed database it came from must not
# reach the final database. Hold is left out of the comparison, because
# with both corners loaded the fast corner's removal checks on the output
# registers (core_clk_div2) read up to 0.3 ns worse than sign-off's, and
# setup sizing on the datapath reset moves them further. Setup is compared
# inside the core and in total, since the ports' worst slack is the
# two-corner session's (droute-09: -1.821 to -1.823 ns at out_data[15]
# rejected a repair that lifted the core).
proc eco_worse {before after} {
  set worse {}
  foreach key {core_wns setup_tns} {
    if {[dict get $after $key] < [dict get $before $key] - 0.001} {
      lappend worse "$key [format %.3f [dict get $before $key]] -> [format %.3f [dict get $after $key]]"
    }
  }
  foreach key {slew cap} {
    if {[dict get $after $key] > [dict get $before $key]} {
      lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
    }
  }
  return $worse
}

# droute.odb as the ECO stage's result
# A copy keeps the source's time stamp to the second, which make then reads
# as older than droute.odb, so every later make ran the stage again.
proc eco_pass_through {build_dir} {
  file copy -force $build_dir/droute.odb $build_dir/eco.odb
  file mtime $build_dir/eco.odb [clock seconds]
}

# Master, location and orientation of every instance
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc eco_changed_insts {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc eco_lock {changed} {
  set free [dict create]
  foreach inst $changed {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wired nets on every instance that is new, resized or moved
proc eco_touched_nets {snapshot} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Signal nets with two or more pins and no wires
proc eco_unrouted_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# Detailed routing with a check of its result
# On a routed block the router can stop on a pin without an access point
# (DRT-1231) on a net that was not touched. The wires of the nets on that
# instance are destroyed and the route runs again, at most twice.
proc eco_route {drc_file route_args} {
  set log [file rootname $drc_file].log
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -file $log [list detailed_route -output_drc $drc_file {*}$route_args]} message]
    if {!$failed} break
    set in [open $log r]
    set text [read $in]
    close $in
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set pin [string map {\\ ""} $pin]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
    }
    set destroyed 0
    foreach net $nets {
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      puts "eco: wires of [$net getName] destroyed after $message"
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {$attempt > 2 || $destroyed == 0} {
      error "eco: detailed_route failed: $message"
    }
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco: router violations $violations"
  if {$violations > 0} {
    error "eco: $violations router violations, see $drc_file"
  }
}

# Drivers over the slew or capacitance limit at the slow corner
# Each driver goes up to the next drive strength of its own function and
# keeps its extracted wire. The resizer's repair_design cannot serve here:
# it builds each net's tree from the stored global routes, which miss pins
# that the diodes and their legalizing moved (RSZ-0074), or it stops with
# signal 11 in getPinGridPositions. A driver without a larger cell (most
# complex gates of this kit have only _1) gets a buf_8 beside it, made
# through the database (eco_new_buffer), because insert_buffer stops this
# OpenROAD with signal 8 in the legalizer (dpl::Opendp::pointOffMacro) on
# this database. Each driver is handled once, since the extracted
# parasitics of an edited net stay as they were until the next extraction.
proc eco_size_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  set handled [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    tee -quiet -variable text {report_check_types -scenes slow -max_slew -max_capacitance -violators -no_line_splits}
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
      dict set drivers [[$driver getInst] getName] $driver
    }

    set edits 0
    dict for {name driver} $drivers {
      if {[dict exists $handled $name]} continue
      dict set handled $name 1
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_IOPad* $master]} continue
      set bigger ""
      if {[regexp {^(sg13g2_.+)_([0-9]+)$} $master -> function drive]} {
        foreach size {2 4 8 16} {
          if {$size > $drive && [$db findMaster ${function}_$size] ne "NULL"} {
            set bigger ${function}_$size
            break
          }
        }
      }
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        puts "eco: $name not found by name, left as it is"
        continue
      }
      if {$bigger ne ""} {
        replace_cell $cell $bigger
        incr edits
        continue
      }
      # No larger cell: a buf_8 beside the driver takes the whole net
      # (pass F: an a22oi_1 driving 1.4 mm of wire, 3.46 ns at the slow
      # corner).
      set net [$driver getNet]
      lassign [eco_pin_xy $driver] x y
      set buffer [eco_new_buffer sg13g2_buf_8 $net [eco_loads $net] $x $y]
      puts "eco: no larger cell for $name ($master), [$buffer getName] drives net [$net getName] from beside it"
      incr edits
    }
    puts "eco: slew and load pass $pass, [dict size $drivers] drivers, $edits sized up"
    incr total $edits
    if {$edits == 0} break
  }
  return $total
}

# Edits made through the database
# insert_buffer stops this OpenROAD in the legalizer (see eco_size_drivers),
# so new buffers are made with odb calls, which the timer follows. They are
# placed where they belong and legalized with the other changed cells.

set ::eco_new_count 0

proc eco_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer on net, driving loads (dbITerms of net) from a new net
proc eco_new_buffer {master_name net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  incr ::eco_new_count
  set name "eco_buf_$::eco_new_count"
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  # Cells are placed on the site grid by the legalizer later.
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Undo of eco_new_buffer
proc eco_remove_buffer {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_slack {pin check} {
  set value [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $value]} {
    return 1e30
  }
  return $value
}

# Hold delay cells on setup-critical paths
# The hold repair at global route put delay cells where the estimate read
# lane 3's clock up to 1.6 ns late (groute-09). Routed, that clock is early
# again, and the cells cost setup: pass F's line_pop[3] to lane 3's
# line_count_queued path carried eleven of them, about 7 ns at the slow
# corner, and missed by 0.263 ns at sign-off. A delay cell whose output
# misses setup by less than setup_limit is swapped for the fastest of
# buf_1, dlygate4sd1_1 and dlygate4sd2_1 that keeps hold at both corners
# above hold_margin through it.
proc eco_trim_hold_cells {setup_limit hold_margin} {
  set candidates {}
  foreach cell [get_cells -quiet -filter "ref_name == sg13g2_dlygate4sd3_1" *] {
    set pin [sta::find_pin "[get_full_name $cell]/X"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [eco_slack $pin max]
    if {$slack < $setup_limit} {
      lappend candidates [list $slack [get_full_name $cell]]
    }
  }
  set swapped 0
  set kept 0
  foreach item [lsort -real -index 0 $candidates] {
    set name [lindex $item 1]
    set cell [sta::find_instance $name]
    set pin [sta::find_pin "$name/X"]
    if {[eco_slack $pin max] >= $setup_limit} continue
    set done 0
    foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      replace_cell $cell $master
      if {[eco_slack $pin min] >= $hold_margin} {
        set done 1
        break
      }
    }
    if {$done} {
      incr swapped
    } else {
      replace_cell $cell sg13g2_dlygate4sd3_1
      incr kept
    }
  }
  puts "eco: hold delay cells on setup misses: [llength $candidates] found, $swapped made faster, $kept kept"
  return $swapped
}

# Weak drivers of long nets on setup misses
# Pass F's sign-off misses ran through an o21ai_1 driving 72 fF over
# 330 um (0.94 ns) and a nand4_1 driving 46 fF (0.80 ns) into lane 3's
# clock gate. Each driver on a missing path whose output slew at the slow
# corner is over slew_limit, on a net whose pins span more than span_um,
# gets a buf_4 beside it that takes the whole net. The paths are read
# before any edit, since an edit invalidates them.
proc eco_buffer_weak_drivers {path_count slew_limit span_um} {
  set block [ord::get_db_block]
  set span_limit [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew < $slew_limit} continue
      dict set candidates [get_full_name $pin] $slew
    }
  }
  set inserted 0
  dict for {name slew} $candidates {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[$inst isBlock] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [eco_loads $net]
    if {[llength $loads] == 0} continue
    lassign [eco_pin_xy $iterm] x y
    set xs [list $x]
    set ys [list $y]
    foreach load $loads {
      lassign [eco_pin_xy $load] lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $span_limit} continue
    set buffer [eco_new_buffer sg13g2_buf_4 $net $loads $x $y]
    incr inserted
    puts [format "eco: %s drives net %s for %s (%.2f ns at the slow corner, %.0f um)" [$buffer getName] [$net getName] \
      [[$inst getMaster] getName] $slew [expr {$span / double([$block getDbUnitsPerMicron])}]]
  }
  puts "eco: weak drivers buffered $inserted of [dict size $candidates] slow outputs on setup misses"
  return $inserted
}

# Slew over the limit at one corner
# Where the driver's own pin is over, a buf_8 beside the driver takes the
# whole net (pass F: an a22oi_1 driving 1.4 mm of wire, 3.46 ns at the slow
# corner). Where only a load is over, a buf_4 beside that load takes it
# alone (pass F: lane 3's raster SRAM A_DIN[14] and [15], whose limit at the
# fast corner is 0.38 ns). Pads' board pins are left out, since their load
# is the board's.
proc eco_buffer_slew {scene} {
  tee -quiet -variable text [list report_check_types -scenes $scene -max_slew -violators -no_line_splits]
  set drivers [dict create]
  set loads [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    if {[string match u_pad_*/pad $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: slew violator $name not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [$net getName] $iterm
    } else {
      dict lappend loads [$net getName] $iterm
    }
  }
  set count 0
  dict for {net_name iterm} $drivers {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {[$inst isBlock] || [string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    lassign [eco_pin_xy $iterm] x y
    set buffer [eco_new_buffer sg13g2_buf_8 $net [eco_loads $net] $x $y]
    puts "eco: slew at $scene, [$buffer getName] drives net $net_name from its driver"
    incr count
  }
  dict for {net_name iterms} $loads {
    if {[dict exists $drivers $net_name]} continue
    foreach iterm $iterms {
      set net [$iterm getNet]
      lassign [eco_pin_xy $iterm] x y
      set buffer [eco_new_buffer sg13g2_buf_4 $net [list $iterm] $x $y]
      puts "eco: slew at $scene, [$buffer getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] alone"
      incr count
    }
  }
  puts "eco: slew at $scene, $count buffers"
  return $count
}

# Hold misses left by the resizer
# repair_timing -hold left pass F's scan input of lane 0's raster read
# register b_dout[22] at -0.085 ns at the slow corner (sign-off), where the
# clock skew is largest. The fast corner is the resizer's: its misses left
# there in this two-corner session are the output registers', whose
# divided clock reads the slow corner's latency (see eco_worse). Each
# endpoint still under hold_margin at the slow corner gets a delay cell
# beside it that drives it alone: the smallest of
# dlygate4sd1_1, sd2_1 and sd3_1 that brings hold at every corner over the
# margin while setup keeps setup_margin. A cell that cannot is removed.
proc eco_hold_delay {hold_margin setup_margin} {
  set count 0
  set failed 0
  foreach scene {slow} {
    set names {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
      lappend names [get_full_name [[$path_end path] pin]]
    }
    foreach name $names {
      set pin [sta::find_pin $name]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {[eco_slack $pin min] >= $hold_margin} continue
      set net [$iterm getNet]
      lassign [eco_pin_xy $iterm] x y
      set before [eco_slack $pin min]
      set buffer [eco_new_buffer sg13g2_dlygate4sd1_1 $net [list $iterm] $x $y]
      set cell [sta::find_instance [$buffer getName]]
      set done 0
      foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        replace_cell $cell $master
        set pin [sta::find_pin $name]
        if {[eco_slack $pin min] >= $hold_margin && [eco_slack $pin max] >= $setup_margin} {
          set done 1
          break
        }
      }
      if {$done} {
        incr count
        puts [format "eco: hold at %s, %s (%s) before %s: %.3f -> %.3f ns" $scene [$buffer getName] $master $name $before [eco_slack $pin min]]
      } else {
        eco_remove_buffer $buffer
        incr failed
        puts [format "eco: hold at %s, %s left at %.3f ns" $scene $name $before]
      }
    }
  }
  puts "eco: hold delay cells $count, endpoints left $failed"
  return $count
}

# Registers far from their clock driver
# The tree builder hangs some registers straight on a level-6 buffer up to
# 270 um away (pass F: clknet_6_44_0 drives lane 2's b_dout[13] 265 um off
# and u_merge.data_buffer[0][30] 232 um off), and their clock pins' slew at
# the typical corner is 246 ps against 150 ps. Every register more than
# distance_um from a level-5 or level-6 buffer of the tree that drives it,
# or from a buffer of the tck tree (the boundary register, whose cells lie
# up to 1.3 mm from their buffer and whose budgets count in tens of ns),
# gets a buf_4 beside it, shared with the net's other far registers within
# 20 um. The rx_clk and output register trees keep their shape, since
# their registers time the ports within a few ns. The edits are made before
# any timing, since the timer stops on clock nets changed under it.
proc eco_clock_sink_buffers {distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$distance_um * $dbu}]
  set near [expr {20 * $dbu}]
  set count 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![string match clkbuf_\[56\]_* [[$driver getInst] getName]] && ![string match *_core_tck [$net getName]]} continue
    lassign [eco_pin_xy $driver] dx dy
    set far {}
    foreach iterm [eco_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [eco_pin_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far [list $x $y $iterm]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] x0 y0
      set group {}
      set rest {}
      foreach item $far {
        lassign $item x y iterm
        if {abs($x - $x0) + abs($y - $y0) <= $near} {
          lappend group $iterm
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set buffer [eco_new_buffer sg13g2_buf_4 $net $group $x0 $y0]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      puts "eco: clock sinks, [$buffer getName] on [$net getName] drives [llength $group] far registers"
      incr count
    }
  }
  puts "eco: clock sink buffers $count"
  return $count
}

# SRAM clock pins with a slow edge
# A leaf net that crosses the inner stack to a raster SRAM's clock pins and
# their diodes in the channel can route long, and the SRAM's hold time grows
# with the edge (lane 1's B port: 0.96 ns of slew at the slow corner and
# 0.85 ns of hold time on runs/droute-11's route). A buf_16 just outside the
# halo, facing the pins, drives one SRAM's clock pins on a net and the diodes
# beside them.
proc eco_macro_clock_buffers {slew_limit_ns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round(11.0 * $dbu)}]
  set near [expr {60 * $dbu}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max_rise]
      if {![string is double -strict $slew]} {
        error "eco: no slew at [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {$slew <= $slew_limit_ns} continue
      dict lappend groups "[$inst getName] [$net getName]" $iterm
    }
  }

  set count 0
  dict for {key iterms} $groups {
    set net [[lindex $iterms 0] getNet]
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    lassign [eco_pin_xy [lindex $iterms 0]] x y
    set loads $iterms
    foreach load [eco_loads $net] {
      if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
      lassign [eco_pin_xy $load] dx dy
      foreach iterm $iterms {
        lassign [eco_pin_xy $iterm] px py
        if {abs($dx - $px) + abs($dy - $py) <= $near} {
          lappend loads $load
          break
        }
      }
    }

    # Outside the edge that the pins lie on
    set edges [list \
      [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $offset}] $y] \
      [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $offset}] $y] \
      [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $offset}]] \
      [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] bx by
    set buffer [eco_new_buffer sg13g2_buf_16 $net $loads $bx $by]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "eco: SRAM clock, [$buffer getName] on [$net getName] drives [llength $iterms] pins of [lindex $key 0] and [expr {[llength $loads] - [llength $iterms]}] diodes"
    incr count
  }
  puts "eco: SRAM clock buffers $count"
  return $count
}
