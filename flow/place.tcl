source [file join [file dirname [info script]] setup.tcl]

set step global
if {[info exists ::env(PLACE_STEP)]} {
  set step $::env(PLACE_STEP)
}

if {$step eq "global"} {
  load_checkpoint 3_pdn
  read_constraints func

  # CODER CHANNEL
  # The tile coder, the tile costs, the reference port and the SRAM wrappers
  # of the south channel read the band SRAMs from below and the reference
  # SRAMs from above.
  # Left free, the placer pulled part of the coder north of the band SRAMs,
  # and its nets then crossed them on Metal5. The region holds these units
  # between the two rows.
  set block [ord::get_db_block]
  set band_box [[$block findInst u_core.u_band0.u_sram] getBBox]
  set ref_box [[$block findInst u_core.u_ref0.u_sram] getBBox]
  set region_halo [ord::microns_to_dbu 12.0]
  set region [odb::dbRegion_create $block coder_channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$ref_box xMin] - $region_halo}] [expr {[$ref_box yMax] + $region_halo}] \
    [[ord::get_db_core] xMax] [expr {[$band_box yMin] - $region_halo}]
  set group [odb::dbGroup_create $region coder_channel]
  set channel_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    if {[regexp {^u_core\.(u_tile_coder|u_ref_port|u_ref[0-2]|u_band[01])\.} [$inst getName]]
        || [regexp {^u_core\.u_band_buffer\.(u_tile_cost\.|gen_decision|decision_ready|band[01]_(req|we|addr)|port_wdata)} [$inst getName]]} {
      $group addInst $inst
      incr channel_cells
    }
  }
  puts "coder channel: $channel_cells cells"

  # GLOBAL PLACEMENT
  # The cells cover about a sixth of the free core, so they are packed to 60%
  # around their macros and pads rather than spread over the whole channel.
  global_placement -density 0.60 -timing_driven -routability_driven

  # The region only guides global placement. Repair and clock buffers that
  # later land in the channel join no group, and the detailed placer refuses
  # them inside a region, so it is removed once the cells are placed.
  foreach member [$group getInsts] {
    $group removeInst $member
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  # SCAN CHAINS
  source $flow_dir/scan_stitch.tcl

  # Buffers from the timing-driven passes have their supply pins open until
  # the global rules are applied again.
  global_connect

  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  save_checkpoint 4_1_gpl

} elseif {$step eq "detail"} {
  load_checkpoint 4_1_gpl
  read_constraints func

  # ELECTRICAL REPAIR
  # repair_design leaves nets alone that case analysis holds constant, so the
  # test controls are released here and their fanout trees are built too.
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_design
  global_connect
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # DETAILED PLACEMENT
  detailed_placement
  optimize_mirroring
  check_placement -verbose -report_file_name $report_dir/check_placement.rpt

  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max
  report_tns
  save_checkpoint 4_2_place

} else {
  error "unknown placement step $step"
}
