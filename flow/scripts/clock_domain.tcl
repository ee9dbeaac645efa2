# Clock domain of a register, traced back to its clock pad

# Returns the pad's signal and the active edge, such as {core_clk rise}. In
# test mode the output clock mux takes core_clk, so the trace follows A1. A
# built tree with its balance chains is up to about 40 cells deep.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm GATE_N]
  }
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {unclocked}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {unclocked}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        set edge [expr {$inverted % 2 ? "fall" : "rise"}]
        return [list [string range [$cell getName] 6 end] $edge]
      }
      sg13g2_slgcp_* { set iterm [$cell findITerm CLK] }
      sg13g2_mux2_* { set iterm [$cell findITerm A1] }
      sg13g2_buf_* { set iterm [$cell findITerm A] }
      sg13g2_inv_* {
        set iterm [$cell findITerm A]
        incr inverted
      }
      default {
        return [list unknown $master]
      }
    }
  }
  return {unknown depth}
}

# Whether a register's clock comes from the named cell, through buffers and
# inverters only
proc clocked_through {inst cell_name} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell getName] eq $cell_name} {
      return 1
    }
    switch -glob [[$cell getMaster] getName] {
      sg13g2_buf_* -
      sg13g2_inv_* { set iterm [$cell findITerm A] }
      default { return 0 }
    }
  }
  return 0
}
