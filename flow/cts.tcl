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
  clock_parasitics

  # TREE
  # Liberty limits every net to a fanout of 8, clock nets too. Dummy loads
  # stop the builder here (CTS-0118), and the balancing below does their work.
  clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 400 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
  set_propagated_clock [all_clocks]
  clock_parasitics
  detailed_placement
  clock_parasitics
  report_clock_latency -clock core_clk

  # ROOT GATES
  # The builder hangs every clock gate at a leaf of the root tree, and the
  # gated branches, up to two gates deep, are then the latest in the tree.
  # Each gate on a leaf of the core_clk tree moves to the buffer that drives
  # that leaf, where fanout allows, which takes one buffer stage off its
  # branch. Gates deeper down stay, since moving them lengthened their wires.
  set hoisted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf_net [$clock_pin getNet]
    if {$leaf_net eq "NULL"} {
      continue
    }
    set leaf_driver [$leaf_net getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match clkbuf_leaf_*core_clk* [[$leaf_driver getInst] getName]]} {
      continue
    }
    set parent_net [[[$leaf_driver getInst] findITerm A] getNet]
    if {[llength [$parent_net getITerms]] > 8} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $parent_net
    incr hoisted
    if {[llength [$leaf_net getITerms]] == 1} {
      set leaf_buffer [$leaf_driver getInst]
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf_net
    }
  }
  puts "$hoisted clock gates moved one level up their tree"
  clock_parasitics

  # FANOUT
  # The builder's upper levels can drive up to 32 loads. Each such net is
  # split into groups of at most 8 nearby loads, each behind a buffer of its own.
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [um $x] [um $y]] -buffer_name fanout_split -net_name fanout_split_net
    }
    incr split
  }
  puts "$split clock nets split to a fanout of 8"

  # ROOT AND GATE DRIVERS
  # The input pad and the size-1 clock gates are weak drivers, and the builder
  # leaves each of them a long wire. A strong buffer beside each one takes
  # the wire, which saves about 0.2 ns a stage of insertion delay.
  lassign [ord::get_core_area] core_left core_bottom core_right core_top
  foreach port {core_clk pix_clk ring_clk} {
    set pad [input_pad $port]
    set pad_box [$pad getBBox]
    set x [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
    set y [um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
    set x [expr {min(max($x, $core_left + 10.0), $core_right - 10.0)}]
    set y [expr {min(max($y, $core_bottom + 10.0), $core_top - 10.0)}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$pad findITerm p2c] getNet] getName] \
      -location [list $x $y] -buffer_name ${port}_root -net_name ${port}_root_net
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    # A gate whose branch the builder already starts with a buffer of its own
    # needs no second one.
    set gated_loads [expr {[llength [$gated_net getITerms]] - 1}]
    if {$gated_loads == 1} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$gated_net getName] \
      -location [list [um $x] [um $y]] -buffer_name gate_drive_$count -net_name gate_drive_net_$count
    incr count
  }
  puts "$count clock gates given a driver"
  detailed_placement
  clock_parasitics

  # SRAM CLOCK PINS
  # Each macro takes its clock from a buffer of its own, so that its clock
  # pins' load stays off the delay cells that set its lead.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_net [[$inst findITerm A_CLK] getNet]
    set pins {}
    foreach pin {A_CLK A_BIST_CLK} {
      if {[[$inst findITerm $pin] getNet] eq $clock_net} {
        lappend pins [get_pins "[$inst getName]/$pin"]
      }
    }
    set location [[$inst findITerm A_CLK] getAvgXY]
    set name macro_clock_[incr balance_count]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$clock_net getName] -load_pins $pins \
      -location [list [um [lindex $location 1]] [um [lindex $location 2]]] -buffer_name $name -net_name ${name}_net
  }

  # BALANCE
  # The builder balances gated against free branches only coarsely.
  foreach balance_clock {core_clk pix_clk ring_clk} {
    set root [[[input_pad $balance_clock] findITerm p2c] getNet]
    for {set round 1} {$round <= 5} {incr round} {
      clock_parasitics
      sta::worst_slack_cmd max
      lassign [sink_window $root] earliest latest
      set latest [latest_register $root]
      puts [format "%s balance round %d: sinks from %.3f ns, latest register %.3f ns" $balance_clock $round $earliest $latest]
      set inserted [delay_early_nodes $root $latest]
      puts "$balance_clock balance round $round: $inserted delay cells"
      if {$inserted == 0} {
        break
      }
    }
  }
  detailed_placement
  clock_parasitics
  report_clock_latency -clock core_clk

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
  # need for all branches at once, and repair only adds the rest.
  set chain_cell sg13g2_dlygate4sd3_1
  set chain_delay 0.75
  sta::worst_slack_cmd min
  foreach port [get_ports {pix_data[*] pix_line_valid pix_frame_valid ring_sel ring_in}] {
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
