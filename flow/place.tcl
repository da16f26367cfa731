source [file join [file dirname [info script]] setup.tcl]

set step global
if {[info exists ::env(PLACE_STEP)]} {
  set step $::env(PLACE_STEP)
}

if {$step eq "global"} {
  load_checkpoint 3_pdn
  read_constraints func

  # GLOBAL PLACEMENT
  # The cells cover about a sixth of the free core, so they are packed to 60%
  # around their macros and pads rather than spread over the whole channel.
  global_placement -density 0.60 -timing_driven -routability_driven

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
