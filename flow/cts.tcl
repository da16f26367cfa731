source [file join [file dirname [info script]] setup.tcl]

set step tree
if {[info exists ::env(CTS_STEP)]} {
  set step $::env(CTS_STEP)
}

# Clock nets are routed on Metal4 and Metal5 (route.tcl), whose resistance is
# a quarter of the lower layers', so the tree is built and timed with them.
proc clock_parasitics {} {
  set_rc
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_balance.tcl]

if {$step eq "tree"} {
  load_checkpoint 4_2_place
  set block [ord::get_db_block]
  read_constraints func
  set_propagated_clock [all_clocks]
  clock_parasitics

  # TARGETS
  # The out_clk pad leads the output registers against the board's hold, as
  # the SRAM clock pins lead theirs by macro_lead (clock_balance.tcl).
  set out_clock_lead 0.8
  # The out_clk branch no longer shares the tree: its pad input is aimed this
  # far ahead of the earliest output register at the slow corner. flow_8 had
  # 1.036 ns and a fast-corner board hold of +0.029 ns, and the coded outputs
  # had 4.06 ns of setup to spare, so the aim is set above it.
  set out_clock_aim 1.3
  set trunk_spacing 1000.0
  set site_span 500.0
  set deep_delay 1.0
  set deep_reach 900.0

  # CLOCK NODES
  # Clock gates and test muxes below the three clock pads, by height: the
  # longest chain of further nodes below each.
  proc node_height {inst} {
    set height 0
    foreach iterm [net_loads [node_output $inst]] {
      if {[is_tree_node [$iterm getInst]]} {
        set height [expr {max($height, [node_height [$iterm getInst]] + 1)}]
      }
    }
    return $height
  }
  set clock_pads [lmap port {pix_clk ring_clk core_clk} {input_pad $port}]

  # MASTER GATE
  # The clock gate that stops the core_clk tree between frames (doc/plan.rst,
  # section Clock shutdown between frames), found by query (is_master_gate in
  # clock_balance.tcl). It stands at the trunk head, at the core
  # edge under the pad, and its output takes the pad net's place in the
  # construction below. The pad net keeps the gate, the always-on branch of
  # the wake and sleep control and the out_clk branch.
  set core_pad [input_pad core_clk]
  set core_pad_net [[$core_pad findITerm p2c] getNet]
  set master_gate NULL
  foreach iterm [net_loads $core_pad_net] {
    if {[is_master_gate [$iterm getInst]]} {
      set master_gate [$iterm getInst]
    }
  }
  if {$master_gate eq "NULL"} {
    error "no clock gate on the core_clk pad net clocks the SRAMs"
  }
  set master_net [node_output $master_gate]
  set pad_box [$core_pad getBBox]
  lassign [legal_point [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]] \
    [um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]] head_x head_y
  $master_gate setLocation [ord::microns_to_dbu $head_x] [ord::microns_to_dbu $head_y]
  puts [format "master gate %s at the trunk head (%.1f, %.1f)" [$master_gate getName] $head_x $head_y]

  set nodes {}
  set pending [lmap pad $clock_pads {[$pad findITerm p2c] getNet}]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $master_gate} {
        lappend pending $master_net
        continue
      }
      if {[is_tree_node $inst] && $inst ni $nodes} {
        lappend nodes $inst
        lappend pending [node_output $inst]
      }
    }
  }
  set heights {}
  foreach inst $nodes {
    dict lappend heights [node_height $inst] $inst
  }

  # GATED TREES
  # Nets below gates and muxes are built from the registers up, one height
  # at a time, so that each node's delay below is known when the net above
  # it is built. Each gate then moves beside the buffer that it drives, at the
  # top of its own subtree.
  foreach height [lsort -integer [dict keys $heights]] {
    sta::worst_slack_cmd max
    foreach inst [dict get $heights $height] {
      set net [node_output $inst]
      build_bands $net [load_items $net] 1
      lassign [iterm_xy [lindex [net_loads $net] 0]] x y
      lassign [legal_point [expr {$x + 3.0}] $y] x y
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
    clock_parasitics
  }
  puts "[llength $nodes] clock gates and test muxes in [dict size $heights] heights"

  # SRAM LEAVES
  # Each SRAM takes its two clock pins from a leaf buffer of its own, placed
  # outside its halo in front of the pins, so that no leaf net runs round a
  # macro and no trim that serves registers lies above an SRAM's clock. In
  # flow_9 u_band1's leaf stood on the far side of its macro and u_ref1 shared
  # a trimmed leaf with registers, and both clocked late
  # (runs/sram_clock_lead_9.rst). The leaf joins the nodes of its site, and
  # the trim delays it on its own.
  set sram_pins {}
  foreach iterm [net_loads $master_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sram_pins [[$iterm getInst] getName] $iterm
    }
  }
  dict for {name iterms} $sram_pins {
    lassign [group_centre [lmap iterm $iterms {list $iterm {*}[iterm_xy $iterm] 0}]] x y span
    set leaf [new_buffer $leaf_cell $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [node_output $leaf]
    }
    [$leaf findITerm A] connect $master_net
    puts "$name: clock pins on leaf [$leaf getName]"
  }

  # PAD TREES
  # The root gates with the deepest subtrees, near the centre of the logic,
  # take the clock from one buffer below the trunk. The other loads gather
  # into sites, where nodes and sinks form bands, so that the early sinks of
  # one place share one delay, and one tree joins the sites. For core_clk the
  # master gate's output is the root, and the trunk runs from the gate.
  foreach pad $clock_pads {
    sta::worst_slack_cmd max
    set net [[$pad findITerm p2c] getNet]
    if {$pad eq $core_pad} {
      set net $master_net
    }
    set items [load_items $net]
    lassign [group_centre $items] centre_x centre_y span
    set deep {}
    set rest {}
    foreach item $items {
      lassign $item iterm x y delay
      if {$delay >= $deep_delay && abs($x - $centre_x) + abs($y - $centre_y) <= $deep_reach} {
        lappend deep $item
      } else {
        lappend rest $item
      }
    }
    if {[llength $deep] == 0 || [llength $rest] == 0} {
      set rest $items
      set deep {}
    }
    set created {}
    set sites {}
    foreach site [split_local $rest [list $site_span 100000 1e9 1]] {
      if {[llength $site] == 1} {
        lappend sites {*}$site
        continue
      }
      lassign [group_centre $site] x y span
      set head [new_buffer $level_cell $x $y]
      lappend created $head {*}[build_bands [node_output $head] $site 0 1]
      lappend sites [head_item $head]
    }
    set top $sites
    if {[llength $deep] > 0} {
      lassign [group_centre $deep] x y span
      set deep_head [new_buffer $long_cell $x $y]
      hang $deep [node_output $deep_head]
      lassign [group_centre $sites] x y span
      set rest_head [new_buffer $long_cell $x $y]
      lappend created $deep_head $rest_head {*}[build_tree [node_output $rest_head] $sites 0]
      set top [list [head_item $deep_head] [head_item $rest_head]]
    }
    lappend created {*}[build_tree $net $top 0]
    set items {}
    foreach iterm [net_loads $net] {
      lappend items [list $iterm {*}[iterm_xy $iterm] 0]
    }
    lappend created {*}[build_trunk $net $items $pad]
    puts "[$pad getName]: [llength $deep] deep loads, [llength $sites] sites and single loads, [llength $created] buffers"
  }

  # ALWAYS-ON AND OUT_CLK BRANCHES
  # The wake and sleep control's registers and gates hang on one buffer beside
  # the master gate, in bands of nodes and sinks. The out_clk pad takes a
  # chain of buffers of its own from the trunk head, down the trunk's line and
  # across to the east pad, as the trunk is built.
  set always_items {}
  set out_items {}
  foreach iterm [net_loads $core_pad_net] {
    set inst [$iterm getInst]
    if {$inst eq $master_gate} {
      continue
    }
    set item [list $iterm {*}[iterm_xy $iterm] 0]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend always_items $item
    } else {
      lappend out_items $item
    }
  }
  if {[llength $always_items] == 0 || [llength $out_items] != 1} {
    error "core_clk pad net: [llength $always_items] always-on loads and [llength $out_items] pad loads"
  }
  lassign [group_centre $always_items] x y span
  set always_head [new_buffer $level_cell $x $y]
  set created [list $always_head {*}[build_bands [node_output $always_head] $always_items 0 1]]
  [$always_head findITerm A] connect $core_pad_net
  lappend created {*}[build_trunk $core_pad_net $out_items $core_pad]
  puts "[$core_pad getName] pad net: master gate, [llength $always_items] always-on loads, out_clk pad, [llength $created] buffers"

  # BUFFER SIZES
  # Tree buffers take the smallest size that their load allows
  # (downsize_tree_buffers in clock_balance.tcl), before the trim balances
  # the tree again. The clock shutdown adds the always-on and out_clk branches
  # and the master gate to the full-load power, and the smaller buffers are
  # where the tree pays for them (doc/plan.rst, section Clock shutdown between
  # frames).
  clock_parasitics
  downsize_tree_buffers clock_parasitics
  detailed_placement
  clock_parasitics
  report_clock_latency -clock core_clk

  # The always-on branch is delayed at its head like an ungated site, so that
  # its registers arrive with the others and the paths between the control
  # and the units stay ordinary single-cycle paths.
  set balance_clock core_clk
  sta::worst_slack_cmd max
  set latest [latest_register $core_pad_net]
  lassign [sink_window [node_output $always_head]] low high
  set delay [expr {min($latest - 0.6 * $window - $low, $latest - $high)}]
  set cells 0
  if {$delay >= 0.6 * $short_delay} {
    set cells [insert_chain [$always_head findITerm A] $delay]
  }
  puts [format "always-on branch: registers from %.3f to %.3f ns, latest register %.3f ns, %d delay cells at its head" \
    $low $high $latest $cells]

  # TRIM
  # The bands leave the spread of delay within each band and the wire lengths
  # between sites, which are taken up by delay at the highest node where a
  # whole subtree is early.
  foreach balance_clock {core_clk pix_clk ring_clk} {
    set root [[[input_pad $balance_clock] findITerm p2c] getNet]
    for {set round 1} {$round <= 3} {incr round} {
      clock_parasitics
      sta::worst_slack_cmd max
      lassign [sink_window $root] earliest latest
      set latest [latest_register $root]
      set inserted [trim_early $root $latest]
      puts [format "%s trim round %d: sinks from %.3f ns, latest register %.3f ns, %d delay cells" \
        $balance_clock $round $earliest $latest $inserted]
      if {$inserted == 0} {
        break
      }
    }
  }
  # SRAM CLOCK AIM
  # The trim leaves the SRAMs' own leaves alone; delay cells and small
  # buffers ahead of each leaf take its pins within 0.05 ns of their lead on
  # the registers' mean, in up to three rounds.
  set balance_clock core_clk
  for {set round 1} {$round <= 3} {incr round} {
    clock_parasitics
    sta::worst_slack_cmd max
    set mean [register_mean core_clk]
    set inserted 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        incr inserted [expr {max(0, [aim_sram_clock $inst $mean 6 0.04])}]
      }
    }
    puts [format "SRAM clock aim round %d: register mean %.3f ns, %d cells" $round $mean $inserted]
    if {$inserted == 0} {
      break
    }
  }
  detailed_placement
  clock_parasitics
  report_clock_latency -clock core_clk

  # OUT_CLK LEAD
  # The out_clk pad input is delayed to out_clock_aim ahead of the earliest
  # output register.
  sta::worst_slack_cmd max
  set out_pad [[lindex $out_items 0 0] getInst]
  set data_pads {}
  foreach port [get_ports {out_data[*] out_valid out_band_start}] {
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[[$iterm getInst] findITerm c2p] ne "NULL"} {
        lappend data_pads [get_pins "[[$iterm getInst] getName]/c2p"]
      }
    }
  }
  set out_arrivals {}
  foreach pin [get_fanin -to $data_pads -startpoints_only -flat] {
    set arrival [clock_arrival $pin core_clk]
    if {$arrival ne ""} {
      lappend out_arrivals $arrival
    }
  }
  set pad_arrival [clock_arrival [get_pins "[$out_pad getName]/c2p"] core_clk]
  if {[llength $out_arrivals] == 0 || $pad_arrival eq ""} {
    error "out_clk pad input or the output registers not timed"
  }
  set out_earliest [tcl::mathfunc::min {*}$out_arrivals]
  set delay [expr {$out_earliest - $pad_arrival - $out_clock_aim}]
  set cells 0
  if {$delay >= 0.6 * $short_delay} {
    set cells [insert_chain [$out_pad findITerm c2p] $delay]
    detailed_placement
    clock_parasitics
  }
  puts [format "out_clk pad input %.3f ns, output registers from %.3f ns, %d cells ahead of the pad" \
    $pad_arrival $out_earliest $cells]
  puts "[llength [get_cells clock_tree_*]] clock tree buffers, [llength [get_cells trim_*]] delay cells"

  # CONSTRAINTS WITH THE TREE
  # Port budgets follow the built tree, so the SDC is read again.
  set ::clock_tree_built 1
  read_constraints func
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  clock_parasitics

  # REPAIR
  # With all three corners in one session, the forwarded clock's latency mixes
  # them and the output hold reads several ns short. That hold is judged with
  # one corner by scripts/clock_report.tcl and at sign-off, and is left out here.
  set_false_path -hold -to [get_ports {out_data[*] out_valid out_band_start}]
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt

  clock_parasitics
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  save_checkpoint 5_1_cts

} elseif {$step eq "shift"} {
  load_checkpoint 5_1_cts

  # SHIFT MODE HOLD
  # In test mode every domain runs on core_clk through the test clock muxes,
  # so chains and capture paths cross the pixel and ring trees and get their
  # own hold repair.
  set ::clock_tree_built 1
  read_constraints shift
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  clock_parasitics

  # TEST CLOCK BRANCHES
  # The test muxes take core_clk from the root tree, ahead of the gated
  # branches, so the pixel and ring registers arrive early in shift mode.
  # Delay cells ahead of each mux's core_clk input bring them into the window
  # below the latest register. Functional mode does not see them.
  set window 0.3
  set cell_delay 0.25
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [clock_arrival $pin core_clk]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  foreach mux {u_core.u_pix_clk_mux.u_mux u_core.u_ring_clk_mux.u_mux} {
    set arrivals {}
    foreach pin [get_fanout -from [get_pins $mux/X] -endpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        set arrival [clock_arrival $pin core_clk]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set need [expr {round(($latest - 0.6 * $window - [tcl::mathfunc::min {*}$arrivals]) / $cell_delay)}]
    set room [expr {int(($latest - [tcl::mathfunc::max {*}$arrivals]) / $cell_delay)}]
    set cells [expr {min($need, $room)}]
    puts "$mux: $cells delay cells ahead of its core_clk input"
    lassign [[[ord::get_db_block] findInst $mux] getLocation] x y
    for {set index 0} {$index < $cells} {incr index} {
      set net [get_nets -of_objects [get_pins $mux/A1]]
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_full_name $net] -load_pins [get_pins $mux/A1] \
        -location [list [um $x] [um $y]] -buffer_name test_clock_delay -net_name test_clock_delay_net
    }
  }
  clock_parasitics

  # TESTER INPUTS
  # In shift mode the pixel and ring registers see core_clk as late as the core
  # registers, about 1.7 ns later than their own clocks in functional mode, while
  # the tester may change an input at the clock edge. Hold repair alone puts
  # delay cells on every branch of an input's cone, which functional setup then
  # cannot afford. One chain right behind each input pad covers most of the
  # need for all branches at once, and repair only adds the rest. rst_n is
  # timed the same way for removal at the flops that it clears directly in
  # test mode.
  set chain_cell sg13g2_dlygate4sd3_1
  set chain_delay 0.75
  sta::worst_slack_cmd min
  foreach port [get_ports {pix_data[*] pix_line_valid pix_frame_valid ring_sel ring_in rst_n}] {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set cells [expr {int((-$slack - 0.3) / $chain_delay)}]
    if {$cells <= 0} {
      continue
    }
    set pad [input_pad [get_full_name $port]]
    set pad_net [[$pad findITerm p2c] getNet]
    set pad_box [$pad getBBox]
    lassign [ord::get_core_area] core_left core_bottom core_right core_top
    set x [expr {min(max([um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]], $core_left + 10.0), $core_right - 10.0)}]
    set y [expr {min(max([um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]], $core_bottom + 10.0), $core_top - 10.0)}]
    puts [format "%s: shift hold %.3f ns, %d delay cells behind its pad" [get_full_name $port] $slack $cells]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $chain_cell -net [$pad_net getName] -location [list $x $y] \
        -buffer_name tester_input_delay -net_name tester_input_delay_net
    }
  }
  detailed_placement
  clock_parasitics

  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt

  clock_parasitics
  report_worst_slack -min
  save_checkpoint 5_cts

} else {
  error "unknown clock tree step $step"
}
