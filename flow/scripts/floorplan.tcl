# Floorplan: outline, pad ring, SRAMs, keep-out

set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Design
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
source [file join [file dirname [info script]] read_views.tcl]
read_verilog $::env(FLOW_NETLIST)
link_design goldenrod_mmr
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# ABC buffers
# The kit cells that the RTL instantiates are kept: core_clk_div2 is defined
# on the divider's buffer and the scan outputs leave through their own.
set kept_cells [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2" \
  {u_core.u_divider.u_buf u_core.g_scan_out* u_core.g_lane*.u_clock_gate.u_cell u_core.u_out_clock_mux.u_cell}]
set_dont_touch $kept_cells
remove_buffers
unset_dont_touch $kept_cells

# Outline
# The outline is fixed at RTL freeze: a core of 2,532.6 um and a die of
# 3,242.6 um square, from the frozen netlist's area at 53% over the core less
# the keep-out. A later netlist keeps it, so the rule is only reported here.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_side 2532.6
set core_offset 355.0
set die_side [expr {$core_side + 2 * $core_offset}]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      incr flops
    }
  }
}
set placed_estimate [expr {1.15 * ($cell_area + 14.5 * $flops)}]
set core_needed [expr {sqrt(($placed_estimate + $macro_area) / (0.53 * (1.0 - 1.0 / 25.0)))}]
puts [format "cells %.0f um2 (%d flops), macros %.0f um2, estimate after scan and repair %.0f um2" \
  $cell_area $flops $macro_area $placed_estimate]
puts [format "core by the sizing rule %.1f um; fixed core %.2f um, die %.2f um" $core_needed $core_side $die_side]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]]

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_side [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# Tracks
# Metal1 to Metal5 on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# West, bottom to top: the link, with rx_clk in the middle between supplies
# rx_stall stands beside rx_clk and the receiver. At the south end of the
# side its register drove 1.2 mm of wire and missed its 7 ns (signoff-03).
place_pads -row IO_WEST {
  u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3
  u_pad_rx_data_4 u_pad_rx_data_5 u_pad_rx_data_6 u_pad_rx_data_7
  u_pad_vdd_w0 u_pad_vss_w0 u_pad_rx_clk u_pad_rx_valid u_pad_rx_stall u_pad_iovdd_w0 u_pad_iovss_w0
  u_pad_rx_data_8 u_pad_rx_data_9 u_pad_rx_data_10 u_pad_rx_data_11
  u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15
}

# East, bottom to top: output data, with out_clk in the middle between supplies
place_pads -row IO_EAST {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  u_pad_vdd_e0 u_pad_vss_e0 u_pad_iovdd_e0 u_pad_iovss_e0 u_pad_out_clk
  u_pad_iovdd_e1 u_pad_iovss_e1
  u_pad_out_data_8 u_pad_out_data_9 u_pad_out_data_10 u_pad_out_data_11
  u_pad_out_data_12 u_pad_out_data_13 u_pad_out_data_14 u_pad_out_data_15
}

# South, left to right: SPI and JTAG under the west column, core_clk in the
# middle of the die between supplies, resets and test inputs to the east
place_pads -row IO_SOUTH {
  u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_vdd_s0 u_pad_vss_s0 u_pad_tck u_pad_tms u_pad_core_clk u_pad_vdd_s1 u_pad_vss_s1
  u_pad_tdi u_pad_tdo u_pad_trst_n u_pad_rst_n u_pad_test_mode u_pad_scan_en
}

# North, left to right: output tags, kept out of the northeast square, whose
# edge of the die stays free for the process monitor
set north_pads {
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_out_valid u_pad_out_header u_pad_out_plane_0 u_pad_out_plane_1
  u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_out_band_last u_pad_out_stall u_pad_vdd_n1 u_pad_vss_n1
}
set keepout_side [expr {$core_side / 5.0}]
set north_start [expr {$core_offset}]
set north_end [expr {$core_offset + $core_side - $keepout_side - 80.0}]
set north_pitch [expr {floor(($north_end - $north_start) / ([llength $north_pads] - 1))}]
set offset $north_start
foreach pad $north_pads {
  place_pad -row IO_NORTH -location $offset $pad
  set offset [expr {$offset + $north_pitch}]
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# SRAMs
# Every macro is found by its master and the wrapper's instance name, which
# the database keeps with its brackets escaped.
proc find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ {}} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# The lower left corner of the turned outline goes to x y, on a 10 nm grid,
# and then moves by less than a track pitch so that the signal pins sit on
# the routing tracks. Off the tracks, the router found no access to 592
# SRAM pins (DRT-0418).
proc place_sram {inst x y orientation} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  set origin_x [expr {round($x * $dbu / 10.0) * 10 - [$box xMin]}]
  set origin_y [expr {round($y * $dbu / 10.0) * 10 - [$box yMin]}]
  $inst setLocation $origin_x $origin_y
  set pitch_x [expr {round(0.48 * $dbu)}]
  set pitch_y [expr {round(0.42 * $dbu)}]
  array unset residues
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "VERTICAL"} {
          set residue [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2) % $pitch_x}]
          incr residues(x,$residue)
        } else {
          set residue [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) % $pitch_y}]
          incr residues(y,$residue)
        }
        break
      }
      break
    }
  }
  # The move goes down or left, or up or right where the macro would
  # otherwise leave the core.
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  set shift_x 0
  set shift_y 0
  foreach axis {x y} pitch [list $pitch_x $pitch_y] low [list [$box xMin] [$box yMin]] \
    core_low [list [$core xMin] [$core yMin]] {
    set best -1
    foreach key [array names residues $axis,*] {
      if {$best < 0 || $residues($key) > $residues($axis,$best)} {
        set best [lindex [split $key ,] 1]
      }
    }
    if {$best > 0} {
      set shift_$axis [expr {$low - $best >= $core_low ? -$best : $pitch - $best}]
    }
  }
  $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
  $inst setPlacementStatus FIRM
}

# Strip column: per lane strip B in MX (pins up) under strip A in R0 (pins
# down), with the engine's channel between their pin edges, and lanes back
# to back from lane 0 at the bottom.
set strip_width 784.48
set strip_height 191.34
set channel 110.0
set lane_gap 20.0
set lane_height [expr {2 * $strip_height + $channel}]
set column_height [expr {4 * $lane_height + 3 * $lane_gap}]
set strip_x [expr {$core_x + round(($core_side - $strip_width) / 2.0)}]
set strip_y [expr {$core_y + round(($core_side - $column_height) / 2.0)}]
puts [format "strip column x %.2f..%.2f, y %.2f..%.2f" $strip_x [expr {$strip_x + $strip_width}] $strip_y [expr {$strip_y + $column_height}]]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_y [expr {$strip_y + $lane * ($lane_height + $lane_gap)}]
  set strip_b [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_core.g_lane\[$lane\].u_lane.u_change_ram_b.u_macro"]
  set strip_a [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_core.g_lane\[$lane\].u_lane.u_change_ram_a.u_macro"]
  place_sram $strip_b $strip_x $lane_y MX
  place_sram $strip_a $strip_x [expr {$lane_y + $strip_height + $channel}] R0
}

# Link queue: turned against the west core edge, pins facing east
set queue [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist "u_core.u_dispatch.u_queue_ram.u_macro"]
place_sram $queue $core_x [expr {$core_y + round(($core_side - 685.49) / 2.0)}] R90

# Raster SRAMs: turned in two stacks against the east core edge under the
# keep-out, pins facing west. The outer stack holds lanes 0 and 1 from the
# bottom and the inner stack lanes 2 and 3 up to the keep-out, with a channel
# between them for the outer stack's pins. The inner stack covers most of
# the outer one, so each outer SRAM's two ports (about 160 signals) run along
# the channel to its open end: at 60 um the first global route overflowed
# there by 1,784, so the channel is 150 um.
set raster_width 136.97
set raster_height 702.83
set raster_gap 20.0
set raster_channel 150.0
set outer_x [expr {$core_x + $core_side - $raster_width}]
set inner_x [expr {$outer_x - $raster_channel - $raster_width}]
set keepout_y [expr {[$core yMax] / double($dbu) - $keepout_side}]
set raster_places [list \
  0 $outer_x [expr {$core_y + $raster_gap}] \
  1 $outer_x [expr {$core_y + 2 * $raster_gap + $raster_height}] \
  2 $inner_x [expr {$keepout_y - 2 * ($raster_gap + $raster_height)}] \
  3 $inner_x [expr {$keepout_y - $raster_gap - $raster_height}]]
foreach {lane x y} $raster_places {
  set raster [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist "u_core.g_lane\[$lane\].u_lane.u_raster_ram.u_macro"]
  place_sram $raster $x $y R270
}

# The placer would fill the raster channel with logic, which the channel's
# wires need, so it gets a soft blockage that repair buffers may still use.
set channel_blockage [odb::dbBlockage_create $block [expr {round(($inner_x + $raster_width + 10.0) * $dbu)}] [$core yMin] \
  [expr {round(($outer_x - 10.0) * $dbu)}] [expr {round($keepout_y * $dbu)}]]
$channel_blockage setSoft

# Pin edges as placed
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_x {}
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set pins_x [lsort -integer $pins_x]
  set pins_y [lsort -integer $pins_y]
  set distances [list \
    south [expr {[lindex $pins_y end] - [$box yMin]}] \
    north [expr {[$box yMax] - [lindex $pins_y 0]}] \
    west [expr {[lindex $pins_x end] - [$box xMin]}] \
    east [expr {[$box xMax] - [lindex $pins_x 0]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  puts [format "%-50s %-4s at %8.2f %8.2f, pins on the %s edge" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $edge]
}

# Keep-out
# The northeast square is kept free of cells and of signal wires on Metal1
# to Metal5. Power straps on the top metals may cross it.
set keepout [list [expr {[$core xMax] - round($keepout_side * $dbu)}] [expr {[$core yMax] - round($keepout_side * $dbu)}] \
  [$core xMax] [$core yMax]]
# The keep-out's south edge lies 0.12 um inside a row, so the rail between
# that row and the one below reaches into the obstruction and is cut there.
# A cell placed in the row below, east of the edge, had its VDD pin
# unconnected (PSM-0069), so the placement blockage takes in both rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_floor [expr {[$core yMin] + (([lindex $keepout 1] - [$core yMin]) / $row_height - 1) * $row_height}]
odb::dbBlockage_create $block [lindex $keepout 0] $row_floor [lindex $keepout 2] [lindex $keepout 3]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
puts [format "keep-out %.1f um square at %.2f %.2f" $keepout_side \
  [expr {[lindex $keepout 0] / double($dbu)}] [expr {[lindex $keepout 1] / double($dbu)}]]

# Lane gaps
# Two lanes meet back to back with no pins between them, so the gap gets no cells.
for {set lane 0} {$lane < 3} {incr lane} {
  set gap_y [expr {$strip_y + ($lane + 1) * $lane_height + $lane * $lane_gap}]
  odb::dbBlockage_create $block [expr {round($strip_x * $dbu)}] [expr {round($gap_y * $dbu)}] \
    [expr {round(($strip_x + $strip_width) * $dbu)}] [expr {round(($gap_y + $lane_gap) * $dbu)}]
}

# Rows
# A halo of 10 um keeps cells off the SRAM edges.
cut_rows -halo_width_x 10 -halo_width_y 10

write_db $build_dir/floorplan.odb
