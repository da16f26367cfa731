source [file join [file dirname [info script]] setup.tcl]

read_netlist $build_dir/1_synth.v
set db [ord::get_db]
set block [ord::get_db_block]

# SIZES
set utilization 0.53
# Scan flops, clock and hold buffers, ties and repair grow the synthesized cell area by about this factor.
set layout_growth 1.5
set macro_gap 40.0
set middle_gap 60.0          ;# row gap for the north and south pad nets and the clock trunk
set coder_depth 280.0        ;# tile costs, tile coder and reference port between the band SRAMs and the south row
set macro_halo 10.0
set mouth_depth 20.0
set ring_space 70.0          ;# core ring plus its clearance to the pads
set seal_space 70.0
set bond_depth 70.0
set supply_gap 10.0          ;# filler on each side of a supply pad

set large [$db findMaster RM_IHPSG13_1P_2048x64_c2_bm_bist]
set small [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set large_width [ord::dbu_to_microns [$large getWidth]]
set large_height [ord::dbu_to_microns [$large getHeight]]
set small_height [ord::dbu_to_microns [$small getHeight]]
set pad_width [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_depth [ord::dbu_to_microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# The core width is set by a macro row, its height by the utilization, and the
# die is the wider of the two plus the ring on each side.
proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}
proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}
set core_width [snap_up [expr {4 * $large_width + 2 * $macro_gap + $middle_gap}] $site_width]
set placed_area [expr {$cell_area * $layout_growth + $macro_area}]
set core_height [snap_up [expr {$placed_area / ($utilization * $core_width)}] $row_height]
set edge [expr {$seal_space + $bond_depth + $pad_depth + $ring_space}]
set die_size [expr {ceil(max($core_width, $core_height) + 2 * $edge)}]
set core_x [snap_down [expr {($die_size - $core_width) / 2}] $site_width]
set core_y [snap_down [expr {($die_size - $core_height) / 2}] $row_height]

puts [format "cells %.0f um2 x %.2f growth, macros %.0f um2" $cell_area $layout_growth $macro_area]
puts [format "core %.2f x %.2f um, die %.0f um square, utilization %.1f%%" \
  $core_width $core_height $die_size [expr {100 * $placed_area / ($core_width * $core_height)}]]

# FLOORPLAN
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
lassign [ord::get_core_area] core_left core_bottom core_right core_top

# TRACKS
# Metal1 to Metal5 follow the cells' own grid (0.48 um in x, 0.42 um in y) because the platform's pitches miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# MACROS
# Each macro is found by master and wrapper instance. The north row faces south,
# the south row north, and the band SRAMs face the reference banks below them.
# The band SRAMs take the two middle columns, so that nets between the south
# channel and the rest of the core pass at both ends of the band row; with the
# band row flush to the east edge they all crowded round its west end.
proc find_macro {wrapper master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${wrapper}(\[./\]|\$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no $master under $wrapper"
}

set column_x {}
foreach offset [list 0 \
    [expr {$large_width + $macro_gap}] \
    [expr {2 * $large_width + $macro_gap + $middle_gap}] \
    [expr {3 * $large_width + 2 * $macro_gap + $middle_gap}]] {
  lappend column_x [expr {$core_left + [snap_down $offset $site_width]}]
}
set north_y [expr {$core_bottom + [snap_down [expr {$core_top - $core_bottom - $large_height}] $row_height]}]
set south_y $core_bottom
set band_y [expr {$core_bottom + [snap_up [expr {$large_height + $coder_depth}] $row_height]}]
set row_y(north) $north_y
set row_y(south) $south_y
set row_y(band) $band_y

set halo [ord::microns_to_dbu $macro_halo]
foreach {wrapper master row column orient} {
  u_tab0  RM_IHPSG13_1P_2048x64_c2_bm_bist north 0 R0
  u_tab1  RM_IHPSG13_1P_2048x64_c2_bm_bist north 1 R0
  u_tab2  RM_IHPSG13_1P_2048x64_c2_bm_bist north 2 R0
  u_tab3  RM_IHPSG13_1P_2048x64_c2_bm_bist north 3 R0
  u_tab4  RM_IHPSG13_1P_2048x64_c2_bm_bist south 0 MX
  u_ref0  RM_IHPSG13_1P_2048x64_c2_bm_bist south 1 MX
  u_ref1  RM_IHPSG13_1P_2048x64_c2_bm_bist south 2 MX
  u_ref2  RM_IHPSG13_1P_2048x64_c2_bm_bist south 3 MX
  u_band0 RM_IHPSG13_1P_512x64_c2_bm_bist  band  1 R0
  u_band1 RM_IHPSG13_1P_512x64_c2_bm_bist  band  2 R0
} {
  set inst [find_macro $wrapper $master]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $row_y($row)] -orientation $orient -exact
  odb::dbBox_create $inst $halo $halo $halo $halo
  set macro_inst($wrapper) $inst
}

# IHP needs no tap or endcap cells, so rows are only cut around the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The gaps between macros carry wires, so global placement is kept out of them
# and of their mouths. Repair buffers can still go there.
set north_edge [expr {$north_y - $macro_halo - $mouth_depth}]
set south_edge [expr {$south_y + $large_height + $macro_halo + $mouth_depth}]
foreach column {0 1 2} {
  set gap_left [expr {[lindex $column_x $column] + $large_width}]
  set gap_right [lindex $column_x [expr {$column + 1}]]
  create_blockage -soft -region [list $gap_left $north_edge $gap_right $core_top]
  create_blockage -soft -region [list $gap_left $core_bottom $gap_right $south_edge]
}
set gap_left [expr {[lindex $column_x 1] + $large_width}]
set gap_right [lindex $column_x 2]
create_blockage -soft -region [list $gap_left [expr {$band_y - $macro_halo - $mouth_depth}] \
  $gap_right [expr {$band_y + $small_height + $macro_halo + $mouth_depth}]]

# PAD ORDER
# West and east run south to north, north and south run west to east. Each
# signal group is contiguous, and every supply pad keeps a filler on both sides.
set west_signals {
  pix_frame_valid pix_data[0] pix_data[1] pix_data[2] pix_data[3] pix_data[4] pix_data[5] pix_data[6]
  pix_clk
  pix_data[7] pix_data[8] pix_data[9] pix_data[10] pix_data[11] pix_data[12] pix_data[13] pix_line_valid
}
set east_signals {
  out_band_start out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
  out_clk
  out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15] out_valid
}
set north_signals {ring_in ring_sel ring_clk core_clk rst_n ring_out}
set south_signals {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_en test_mode
  bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}

# The east and west signals lie within the channel and their supplies beyond it.
# Core supply pairs sit on the outer macro columns to spread the feed points.
set channel_low [expr {$south_y + $large_height + $macro_halo}]
set channel_high [expr {$north_y - $macro_halo}]
set channel_middle [expr {($channel_low + $channel_high) / 2}]
set die_middle [expr {$die_size / 2.0}]
set north_row_middle [expr {$north_y + $large_height / 2}]
set south_row_middle [expr {$south_y + $large_height / 2}]
proc column_middle {wrapper} {
  set box [$::macro_inst($wrapper) getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc signal_group {signals first} {
  set entries {}
  foreach signal $signals {
    lappend entries $signal $first
    set first [expr {$first + $::pad_width}]
  }
  return $entries
}
proc supply_pair {middle} {
  set low [expr {$middle - $::pad_width - $::supply_gap / 2}]
  return [list VDD $low VSS [expr {$middle + $::supply_gap / 2}]]
}

set west_first [expr {$channel_middle - [llength $west_signals] * $pad_width / 2}]
set pads(IO_WEST) [concat \
  [supply_pair $north_row_middle] \
  IOVSS [expr {$channel_low - $pad_width}] \
  [signal_group $west_signals $west_first] \
  IOVDD $channel_high]

set east_first [expr {$channel_middle - [llength $east_signals] * $pad_width / 2}]
set pads(IO_EAST) [concat \
  [supply_pair $south_row_middle] \
  IOVSS [expr {$channel_low - 2 * $pad_width - $supply_gap}] \
  IOVDD [expr {$channel_low - $pad_width}] \
  [signal_group $east_signals $east_first] \
  IOVDD $channel_high \
  IOVSS [expr {$channel_high + $pad_width + $supply_gap}]]

set north_first [expr {$die_middle - ([lsearch $north_signals core_clk] + 0.5) * $pad_width}]
set pads(IO_NORTH) [concat \
  [signal_group $north_signals $north_first] \
  [supply_pair [column_middle u_tab3]]]

set south_first [expr {$die_middle - [llength $south_signals] * $pad_width / 2}]
set south_last [expr {$south_first + [llength $south_signals] * $pad_width}]
set pads(IO_SOUTH) [concat \
  [supply_pair [column_middle u_tab4]] \
  IOVSS [expr {$south_first - $supply_gap - $pad_width}] \
  [signal_group $south_signals $south_first] \
  IOVDD [expr {$south_last + $supply_gap}] \
  [supply_pair [column_middle u_ref2]]]

# PAD RING
# Signal pads are found by the port net on their pad pin, supply pads by master.
foreach bterm [$block getBTerms] {
  set port [string map {\\ {}} [$bterm getName]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad_of($port) [$iterm getInst]
    }
  }
}
array set supply_master {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
foreach kind [array names supply_master] {
  set supply_pool($kind) {}
}
foreach inst [$block getInsts] {
  foreach kind [array names supply_master] {
    if {[[$inst getMaster] getName] eq $supply_master($kind)} {
      lappend supply_pool($kind) [$inst getName]
    }
  }
}
foreach kind [array names supply_master] {
  set supply_pool($kind) [lsort -dictionary $supply_pool($kind)]
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_space + $bond_depth}]

set pad_insts {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  foreach {name location} $pads($row) {
    if {[info exists supply_master($name)]} {
      set supply_pool($name) [lassign $supply_pool($name) inst_name]
      set inst [$block findInst $inst_name]
    } else {
      set inst $pad_of($name)
    }
    place_pad -row $row -location [expr {round($location)}] [$inst getName]
    lappend pad_insts [$inst getName]
    lappend pad_order $row $name [$inst getName] [[$inst getMaster] getName] [expr {round($location)}]
  }
}
foreach kind [array names supply_pool] {
  if {[llength $supply_pool($kind)] != 0} {
    error "[llength $supply_pool($kind)] $kind pads left without a place"
  }
}
if {[llength $pad_insts] != 72} {
  error "[llength $pad_insts] pads placed, 72 expected"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_depth}]] [get_cells -filter {ref_name =~ sg13g2_IOPad*} *]
remove_io_rows

# PORTS
# place_bondpad puts each port on TopMetal2. Signal ports move to Metal5 on the
# same bond pad, so no signal net is above the signal layers.
set port_layer [[$db getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}$area
    $bpin setPlacementStatus FIRM
  }
}

# PAD TABLE
set table [open $report_dir/pad_order.txt w]
foreach {row name inst master location} $pad_order {
  puts $table "$row $location $name $inst $master"
}
close $table

save_checkpoint 2_floorplan
