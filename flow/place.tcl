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
  set block [ord::get_db_block]
  read_constraints func

  # ELECTRICAL REPAIR
  # repair_design leaves nets alone that case analysis holds constant, so the
  # test controls are released here and their fanout trees are built too.
  unset_case_analysis [get_ports {scan_en test_mode}]

  # SRAM READ REGISTERS
  # Every read takes two cycles so that the read data is registered at the
  # macro's pin edge (doc/plan.rst, section Read timing), but the timing-driven
  # placer pulls each read register toward the logic that it feeds, and flow_4
  # had 38 of the 640 more than 100 um from their pin, the worst 277 um, with
  # 1.2 ns left for that wire. Each register that a read-data pin drives is
  # moved to just outside the macro's halo in front of its pin; legalization
  # then finds it a site there.
  set read_registers 0
  set halo_clearance 12.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[ord::dbu_to_microns [$box yMin]] - $halo_clearance}]
      } else {
        set y [expr {[ord::dbu_to_microns [$box yMax]] + $halo_clearance}]
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
          continue
        }
        set register [$load getInst]
        if {[[$register getMaster] isBlock] || [[$register getMaster] isPad]} {
          continue
        }
        $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        incr read_registers
      }
    }
  }
  puts "$read_registers SRAM read registers moved to their pins"
  estimate_parasitics -placement

  # SRAM INPUTS
  # Table and reference inputs are driven from up to 950 um away, and their
  # edges at the macro pins came within 5% of the pins' transition limit at
  # placement and broke it once routed. Each macro input whose driver is far
  # or whose edge is slow gets a buffer of its own at the pin, which leaves
  # the long wire to a small load. The buffer also counts toward the macro's
  # input hold.
  set far_driver 200.0
  set slow_edge 0.35
  set macro_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$distance < $far_driver && [get_property $pin slew_max] < $slow_edge} {
        continue
      }
      set name macro_input_[incr macro_buffers]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    }
  }
  puts "$macro_buffers SRAM inputs given a buffer at the pin"
  estimate_parasitics -placement

  # Routed nets run longer than their placement estimate, and extraction found
  # up to 12% more capacitance than the limit allowed, so the repair keeps a margin.
  repair_design -slew_margin 20 -cap_margin 20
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
