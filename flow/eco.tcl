source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

load_checkpoint 6_2_route
set block [ord::get_db_block]

# The last misses after detailed routing are repaired on the routed database,
# in up to two rounds of edits, routing and extraction. The first also
# balances the clock tree again on the extracted arrivals.

# EXTRACTED TIMING
# Extraction rewrites the router's wires, which the router then refuses
# (DRT-1010), so the routed database is extracted in a session of its own.
# The corners get the capacitance spread of finish.tcl.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc read_extracted {stage} {
  set script $::build_dir/eco_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $::build_dir/$stage.odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $channel "write_spef $::build_dir/eco.spef"
  close $channel
  exec openroad -exit -no_init $script >@ stdout 2>@ stderr
  set channel [open $::build_dir/eco.spef]
  set spef [read $channel]
  close $channel
  foreach corner $::corners {
    set channel [open $::build_dir/eco.$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $::capacitance_scale($corner) PF"]
    close $channel
    read_spef -corner $corner $::build_dir/eco.$corner.spef
  }
}

proc timing_figures {} {
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  puts [format "setup %.3f ns, hold %.3f ns" $setup $hold]
  return [list $setup $hold]
}

set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
# The forwarded clock's output hold mixes corners in one session and is
# judged by scripts/clock_report.tcl.
set_false_path -hold -to [get_ports {out_data[*] out_valid out_band_start}]
read_extracted 6_2_route
timing_figures

# Pins over a slew or capacitance limit at any corner. The pads' own pins
# toward the board carry the board load and are left out.
proc electrical_pins {} {
  set report $::report_dir/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin] && ![string match */pad $pin]} {
      lappend pins $pin
    }
  }
  close $channel
  set pins [lsort -unique $pins]
  puts "[llength $pins] pins over a slew or capacitance limit"
  return $pins
}

# repair_design judges nets on its own estimates, which miss detours of the
# routed wires. Each net still over a limit on extracted parasitics gets a
# buffer beside its driver, or beside an SRAM input, whose limit is tighter.
proc buffer_electrical_misses {} {
  set done {}
  set count 0
  foreach name [electrical_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [lsearch -exact $done [get_full_name $net]] >= 0} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name_next eco_electrical_[incr count]
    if {[[$inst getMaster] isBlock] && [get_property $pin direction] eq "input"} {
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$db_net getName] -load_pins [list $pin] \
        -location [list [um $x] [um $y]] -buffer_name $name_next -net_name ${name_next}_net
    } else {
      lappend done [get_full_name $net]
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$db_net getName] \
        -location [list [um $x] [um $y]] -buffer_name $name_next -net_name ${name_next}_net
    }
  }
  puts "$count buffers for slew and capacitance"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
  }
  return [lsort $pins]
}

electrical_pins

for {set round 1} {$round <= 3} {incr round} {
  puts "ECO round $round"
  array unset before
  array unset master_before

  # NETS BEFORE THE EDIT
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set before([$net getName]) [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  # REPAIR
  # Cells that the repair leaves alone are locked around legalization, so only
  # new and resized cells move.
  remove_fillers
  global_route -start_incremental

  # CLOCK DRIVERS
  # A clock buffer whose extracted load gives it a slow edge takes the next
  # size, which also brings the late branches in before the balance.
  set upsized 0
  foreach inst [expr {$round == 1 ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]])} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.15} {
      replace_cell [$inst getName] sg13g2_buf_16
      incr upsized
    }
  }
  puts "$upsized clock buffers upsized"

  # CLOCK BALANCE
  # The tree was balanced on placement estimates, and extraction finds the
  # lower clock nets up to four times more capacitive than estimated and the
  # upper ones less. The early subtrees are balanced once more on the extracted
  # arrivals, in one pass, up to 0.2 ns below the insertion limit, so that a
  # late branch does not pull the rest past it. Room below that is counted at
  # 0.45 ns a delay cell. A second pass, which timed the first one's cells on
  # unrouted nets, left registers behind their own delay cells 0.35 ns past
  # its aim once they were routed and extracted.
  set room_delay 0.45
  foreach balance_clock [expr {$round == 1 ? {core_clk pix_clk ring_clk} : {}}] {
    set pad [input_pad $balance_clock]
    set root [[$pad findITerm p2c] getNet]
    set insertion_limit [expr {[clock_arrival [get_pins [$pad getName]/pad] $balance_clock] + 3.3}]
    sta::worst_slack_cmd max
    lassign [sink_window $root] earliest latest
    set latest [expr {min([latest_register $root], $insertion_limit)}]
    set inserted [delay_early_nodes $root $latest]
    puts [format "%s: sinks from %.3f ns, latest register %.3f ns, %d delay cells" \
      $balance_clock $earliest $latest $inserted]
  }
  timing_figures

  repair_design
  buffer_electrical_misses
  repair_timing -setup -setup_margin 0.02
  # Hold buffers are timed on wire-load estimates until they are routed, and
  # the last misses came back about 0.05 ns worse once extracted.
  repair_timing -hold -hold_margin 0.1

  # RESET REMOVAL
  # repair_timing leaves removal misses at the fast corner on the outputs of
  # the reset synchronizers, whose nets fan out to hundreds of reset pins. One
  # delay cell after each such register moves the whole release, and recovery
  # has several ns to spare.
  set removal_starts {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    if {[$path_end check_role] eq "removal"} {
      set start [[get_property $path_end startpoint] instance]
      if {[lsearch -exact $removal_starts $start] < 0} {
        lappend removal_starts $start
      }
    }
  }
  set count 0
  foreach start $removal_starts {
    set inst [sta::sta_to_db_inst $start]
    set output [get_pins -of_objects $start -filter "direction == output"]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $output]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_release_$count -net_name eco_release_net_$count
    incr count
  }
  puts "$count reset releases delayed"
  set unlocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
        && $master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }

  # Only the changed nets would need new wires, but the router then stops on
  # pins next to the new cells that lost their access points (DRT-1231). Every
  # signal net is routed again from its global route instead.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists before([$net getName])] || $before([$net getName]) ne [net_pins $net]} {
      incr rerouted
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$rerouted nets changed"
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

  # ROUTE THE CHANGES
  set route_args [list -output_drc $report_dir/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set antenna_round 1} {$antenna_round <= 2 && [check_antennas] > 0} {incr antenna_round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    detailed_route {*}$route_args
  }
  check_antennas -report_file $report_dir/eco_antennas.rpt
  global_connect
  if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
  }

  save_checkpoint 6_3_eco
  read_extracted 6_3_eco
  lassign [timing_figures] setup hold
  set misses [llength [electrical_pins]]
  if {$setup >= 0.0 && $hold >= 0.0 && $misses == 0} {
    break
  }
}
