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

  # MASTER GATE AND ALWAYS-ON LOGIC
  # The master gate that stops the core_clk tree between frames stands at the
  # head of the trunk, at the core edge under the core_clk pad, and the wake
  # and sleep control beside it on a short always-on branch (doc/plan.rst,
  # section Clock shutdown between frames). Both are found by query: the
  # master gate is the clock gate on the pad net that clocks the SRAMs, the
  # always-on logic is every other register and gate that the pad net clocks,
  # the registers behind those gates, and the cell that drives the master
  # gate's enable. They move beside the trunk head before the scan chains are
  # stitched by location, so that their chain neighbours are near them, and
  # before the repair, which buffers their long data nets; legalization finds
  # them sites. Moved after stitching, as in the first placement of this
  # design, their scan nets ran to their old neighbours and took repair
  # buffers and larger flops that toggle with the data.
  set clock_pad NULL
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      set clock_pad [$iterm getInst]
    }
  }
  set pad_net [[$clock_pad findITerm p2c] getNet]
  set master_gate NULL
  set always_on {}
  foreach iterm [$pad_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set clocks_sram 0
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set clocks_sram 1
        }
      }
    }
    if {$clocks_sram} {
      set master_gate $inst
      continue
    }
    lappend always_on $inst
    if {[string match sg13g2_*lgcp_1 [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend always_on [$load getInst]
        }
      }
    }
  }
  if {$master_gate eq "NULL"} {
    error "no clock gate on the core_clk pad net clocks the SRAMs"
  }
  set enable_driver [[[$master_gate findITerm GATE] getNet] getFirstOutput]
  if {$enable_driver ne "NULL"} {
    lappend always_on [$enable_driver getInst]
  }
  set pad_box [$clock_pad getBBox]
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  set head_x [expr {([ord::dbu_to_microns [$pad_box xMin]] + [ord::dbu_to_microns [$pad_box xMax]]) / 2}]
  set head_y [expr {$core_top - 8.0}]
  $master_gate setLocation [ord::microns_to_dbu $head_x] [ord::microns_to_dbu $head_y]
  set index 0
  foreach inst $always_on {
    # Two columns below the gate, six rows apart from the trunk's first buffer.
    set x [expr {$head_x + ($index % 2 == 0 ? -12.0 : 6.0)}]
    set y [expr {$head_y - 4.0 * (1 + $index / 2)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr index
  }
  puts [format "master gate %s and %d always-on cells moved to the trunk head at (%.1f, %.1f)" \
    [$master_gate getName] [llength $always_on] $head_x $head_y]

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
