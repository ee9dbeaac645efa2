# Antenna diodes at the SRAMs
# The SRAM abstracts give each input's gate area and the pin's own metal, but
# not the metal inside the macro behind the pin, which takes up to 41% of the
# antenna limit, and check_antennas sees nothing across the macro's edge. A
# diode beside every SRAM input, and beside every gate that an SRAM output
# drives, protects those nets whatever route they take. Inputs get their
# diode just outside the macro's halo, facing the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_offset [expr {round(11.0 * $dbu)}]
set macro_input_diodes 0
set macro_load_diodes 0

proc place_macro_diode {block master net x y} {
  set name macro_diode_[incr ::macro_diode_index]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
set ::macro_diode_index 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }

    # Input: outside the nearest macro edge
    if {[$iterm isInputSignal]} {
      set edges [list \
        [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $diode_offset}] $y] \
        [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $diode_offset}] $y] \
        [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $diode_offset}]] \
        [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $diode_offset}]]]
      set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
      place_macro_diode $block $diode_master $net {*}$nearest
      incr macro_input_diodes
      continue
    }

    # Output: at each gate that it drives
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [$load getAvgXY] found x y
        if {!$found} {
          error "no pin shape for [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        place_macro_diode $block $diode_master $net $x $y
        incr macro_load_diodes
      }
    }
  }
}
if {$macro_input_diodes < 3000} {
  error "only $macro_input_diodes SRAM input diodes placed"
}
puts "SRAM antenna diodes: $macro_input_diodes at inputs, $macro_load_diodes at the gates that outputs drive"
global_connect
