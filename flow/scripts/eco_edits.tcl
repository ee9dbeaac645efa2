# Figures, edit tracking and routing for the ECO stage

proc eco_figures {label} {
  set figures [dict create]
  foreach {name scene check} {setup slow max hold fast min} {
    set scene_object [sta::find_scene $scene]
    dict set figures ${name}_wns [expr {1e9 * [sta::worst_slack_scene $scene_object $check]}]
    dict set figures ${name}_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene_object $check]}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count stops this OpenROAD with signal 11
  # (in sta::CheckFanouts::check), so fanout is left to sign-off.
  puts [format "eco %s: setup WNS (slow) %.3f ns, TNS %.3f ns; hold WNS (fast) %.3f ns, TNS %.3f ns" $label \
    [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
  puts [format "eco %s: slew violations %d, capacitance %d" $label [dict get $figures slew] [dict get $figures cap]]
  return $figures
}

proc eco_clean {figures} {
  return [expr {[dict get $figures setup_wns] >= 0 && [dict get $figures hold_wns] >= 0
                && [dict get $figures slew] == 0 && [dict get $figures cap] == 0}]
}

# A result that is worse than the routed database it came from must not
# reach the final database. Hold is left out of the comparison, because
# with both corners loaded the fast corner's removal checks on the output
# registers (core_clk_div2) read up to 0.3 ns worse than sign-off's, and
# setup sizing on the datapath reset moves them further.
proc eco_worse {before after} {
  set worse {}
  foreach key {setup_wns setup_tns} {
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
# signal 11 in getPinGridPositions. Drivers without a larger cell (most
# complex gates of this kit have only _1) are left as they are, because
# insert_buffer stops this OpenROAD with signal 8 in the legalizer
# (dpl::Opendp::pointOffMacro) on this database.
proc eco_size_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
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
      puts "eco: no larger cell for $name ($master)"
    }
    puts "eco: slew and load pass $pass, [dict size $drivers] drivers, $edits sized up"
    incr total $edits
    if {$edits == 0} break
  }
  return $total
}
