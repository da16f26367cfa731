source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

load_checkpoint 6_2_route
set block [ord::get_db_block]

# The last misses after detailed routing are repaired on the routed database,
# in up to four rounds of edits, routing and extraction. The first also
# balances the clock tree again on the extracted arrivals. Each round is
# timed in func mode in this session and in shift mode by flow/eco_shift.tcl,
# one corner a session, and the best round is kept, since a round's new wires
# are timed only once they are routed and extracted.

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

# Nets that case analysis holds constant in func mode, such as the scan
# enable's fanout tree, switch in shift mode, where sign-off judges them too:
# the electrical check and repair release the test controls, as the placement
# repair does, and hold them again for timing.
proc release_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
proc hold_test_controls {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Arrivals are read from the timing graph directly, so it is brought up
  # to date here.
  sta::worst_slack_cmd max
}

# Pins over a slew or capacitance limit at any corner. The pads' own pins
# toward the board carry the board load and are left out.
proc electrical_pins {} {
  set report $::report_dir/eco_electrical.rpt
  release_test_controls
  report_check_types -max_slew -max_capacitance -violators > $report
  hold_test_controls
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin] && ![string match */pad $pin]} {
      lappend pins $pin
    }
  }
  close $channel
  set pins [lsort -unique $pins]
  puts "[llength $pins] pins over a slew or capacitance limit: [lrange $pins 0 19]"
  return $pins
}

# repair_design judges nets on its own estimates, which miss detours of the
# routed wires. Each net still over a limit on extracted parasitics gets a
# buffer beside an SRAM pin, whose limits are tighter, or else halfway from
# its driver to its loads, which halves the wire that each of the two drives.
# Beside the SRAM's pin, not its origin: an SRAM's origin lies up to 600 um
# from its read-data pins, and flow_4 put the buffer there.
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
      lassign [legal_point {*}[iterm_xy $driver]] x y
      if {![[[$driver getInst] getMaster] isBlock]} {
        set loads {}
        foreach iterm [$db_net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[iterm_xy $iterm] 0.0]
          }
        }
        if {[llength $loads] > 0} {
          lassign [group_centre $loads] load_x load_y
          lassign [legal_point [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]] x y
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$db_net getName] \
        -location [list $x $y] -buffer_name $name_next -net_name ${name_next}_net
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

# SHIFT MODE
# Figures of a stage in shift mode from flow/eco_shift.tcl, one session a
# corner, on the SPEF that read_extracted wrote for that stage: a dict of
# port,NAME,CORNER -> hold or removal slack from a tester input,
# worst,CORNER -> {setup hold count}, and sinks,GROUP -> {low mean high}
# clock arrivals at the slow corner.
proc shift_timing {stage} {
  set figures {}
  foreach corner {slow fast} {
    set output $::build_dir/eco_shift.$corner.txt
    file delete $output
    exec env ECO_STAGE=$stage ECO_CORNER=$corner ECO_SHIFT_OUT=$output \
      openroad -no_init -no_splash -exit $::flow_dir/eco_shift.tcl >@ stdout 2>@ stderr
    set channel [open $output]
    foreach line [split [read $channel] "\n"] {
      switch -- [lindex $line 0] {
        port {
          dict set figures port,[lindex $line 1],$corner [lindex $line 2]
        }
        worst {
          dict set figures worst,$corner [lrange $line 1 3]
        }
        end {
          dict set figures end,[lindex $line 1],$corner [lindex $line 2]
        }
        inend {
          dict set figures inend,[lindex $line 1],$corner [lrange $line 2 3]
        }
        sinks {
          if {$corner eq "slow"} {
            dict set figures sinks,[lindex $line 1] [lrange $line 2 4]
          }
        }
        "" {}
        default {
          error "unparsed line in $output: $line"
        }
      }
    }
    close $channel
    if {![dict exists $figures worst,$corner]} {
      error "no shift-mode figures in $output"
    }
  }
  foreach corner {slow fast} {
    lassign [dict get $figures worst,$corner] setup hold count
    puts [format "shift %s: setup %.3f ns, hold and removal %.3f ns on %d endpoints" $corner $setup $hold $count]
  }
  return $figures
}

proc shift_hold {figures} {
  return [expr {min([lindex [dict get $figures worst,slow] 1], [lindex [dict get $figures worst,fast] 1])}]
}

# TESTER INPUTS IN SHIFT MODE
# The tester may change an input at the clock edge, and in shift mode the
# registers behind each input see core_clk about 3.2 ns after its pad at the
# slow corner. flow/cts.tcl put delay behind each input pad on placement
# estimates; what extraction shows missing is added behind the pad here, where
# one chain serves every branch of the input. A pixel input's delay also
# counts against its setup in func mode, which is timed in this session, so
# the chain is kept within that slack.
set shift_hold_margin 0.06
array set input_delay {sg13g2_dlygate4sd1_1,slow 0.20 sg13g2_dlygate4sd1_1,fast 0.09
  sg13g2_dlygate4sd3_1,slow 0.50 sg13g2_dlygate4sd3_1,fast 0.22}
set input_delay_count 0

# One sg13g2_dlygate4sd1_1 where it covers the need, else a chain of
# sg13g2_dlygate4sd3_1. A cell counts up to 1.6 times its slow figure against
# func setup, for the wire and the load that it drives. Where the setup slack
# has no room for the whole sd3 chain, a chain of sd1 cells is taken if it
# fits whole: in the first routed run of the design repairs, eight FIFO entry
# inputs in shift mode needed 0.12 ns at the fast corner, one sd3 cell had
# no room in their 0.9 ns of func setup, and two sd1 cells fit.
proc chain_cells {cell need_slow need_fast} {
  return [expr {max(int(ceil($need_slow / $::input_delay($cell,slow))),
    int(ceil($need_fast / $::input_delay($cell,fast))))}]
}

proc chain_room {cell setup} {
  if {$setup eq ""} {
    return 1000000
  }
  return [expr {max(0, int(($setup - 0.2) / (1.6 * $::input_delay($cell,slow))))}]
}

proc delay_chain {need_slow need_fast setup name} {
  set cell sg13g2_dlygate4sd1_1
  if {$need_fast > $::input_delay($cell,fast) || $need_slow > $::input_delay($cell,slow)} {
    set cell sg13g2_dlygate4sd3_1
  }
  set cells [chain_cells $cell $need_slow $need_fast]
  set room [chain_room $cell $setup]
  if {$room >= $cells} {
    return [list $cell $cells]
  }
  if {$cell eq "sg13g2_dlygate4sd3_1"} {
    set small sg13g2_dlygate4sd1_1
    set small_cells [chain_cells $small $need_slow $need_fast]
    if {[chain_room $small $setup] >= $small_cells} {
      puts [format "%s: func setup %.3f ns leaves room for %d of %d sd3 cells, %d sd1 cells instead" \
        $name $setup $room $cells $small_cells]
      return [list $small $small_cells]
    }
  }
  puts [format "%s: func setup %.3f ns leaves room for %d of %d cells" $name $setup $room $cells]
  return [list $cell $room]
}

proc delay_tester_inputs {figures} {
  array unset ::tester_added
  set added 0
  foreach port [get_ports {pix_data[*] pix_line_valid pix_frame_valid ring_sel ring_in rst_n scan_in[*] scan_en}] {
    set name [get_full_name $port]
    set need(slow) 0.0
    set need(fast) 0.0
    foreach corner {slow fast} {
      if {[dict exists $figures port,$name,$corner]} {
        set need($corner) [expr {max(0.0, $::shift_hold_margin - [dict get $figures port,$name,$corner])}]
      }
    }
    if {$need(slow) == 0.0 && $need(fast) == 0.0} {
      continue
    }
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set setup ""
    if {[llength $paths] > 0} {
      set setup [get_property [lindex $paths 0] slack]
    }
    lassign [delay_chain $need(slow) $need(fast) $setup $name] cell cells
    if {$cells == 0} {
      continue
    }
    foreach corner {slow fast} {
      set ::tester_added($name,$corner) [expr {$cells * $::input_delay($cell,$corner)}]
    }
    set pad [input_pad $name]
    set pad_net [[$pad findITerm p2c] getNet]
    lassign [[$pad findITerm p2c] getAvgXY] found x y
    lassign [ord::get_core_area] core_left core_bottom core_right core_top
    set x [expr {min(max([um $x], $core_left + 10.0), $core_right - 10.0)}]
    set y [expr {min(max([um $y], $core_bottom + 10.0), $core_top - 10.0)}]
    set slacks {}
    foreach corner {slow fast} {
      if {[dict exists $figures port,$name,$corner]} {
        lappend slacks [format "%.3f ns %s" [dict get $figures port,$name,$corner] $corner]
      }
    }
    puts "$name: shift hold or removal [join $slacks {, }]; $cells $cell behind its pad"
    for {set index 0} {$index < $cells} {incr index} {
      set cell_name eco_tester_input_[incr ::input_delay_count]
      insert_buffer -buffer_cell $cell -net [$pad_net getName] -location [list $x $y] \
        -buffer_name $cell_name -net_name ${cell_name}_net
    }
    incr added $cells
  }
  puts "$added delay cells behind tester inputs"
}

# ENDPOINTS IN SHIFT MODE
# A path between registers that misses hold in shift mode, such as a scan path
# from a subtree that the test muxes feed early, gets delay cells ahead of its
# endpoint, as far as that pin's setup slack in func mode, timed in this
# session, allows. A scan input has none there, since scan_en is held low.
# So does a path from a tester input, for what the chain that
# delay_tester_inputs put behind its pad in the same round does not cover:
# in the first routed run with the clock shutdown, the pixel registers saw
# core_clk about 0.4 ns later in shift mode than in release 1.0, and the
# chains behind pix_line_valid and pix_frame_valid ran out of func setup on
# their long branches into the FIFO with short branches still 0.35 to
# 0.85 ns short.
proc delay_shift_endpoints {figures} {
  set needs {}
  dict for {key value} $figures {
    if {[string match end,* $key]} {
      set slack $value
      set covered 0.0
    } elseif {[string match inend,* $key]} {
      lassign $value slack port
      set covered 0.0
    } else {
      continue
    }
    set corner [lindex [split $key ,] end]
    set pin_name [join [lrange [split $key ,] 1 end-1] ,]
    if {[string match inend,* $key] && [info exists ::tester_added($port,$corner)]} {
      set covered $::tester_added($port,$corner)
    }
    set pin_need [expr {max(0.0, $::shift_hold_margin - $slack - $covered)}]
    if {[dict exists $needs $pin_name $corner]} {
      set pin_need [expr {max($pin_need, [dict get $needs $pin_name $corner])}]
    }
    dict set needs $pin_name $corner $pin_need
  }
  set added 0
  dict for {pin_name corner_needs} $needs {
    set need(slow) 0.0
    set need(fast) 0.0
    dict for {corner value} $corner_needs {
      set need($corner) $value
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || ($need(slow) == 0.0 && $need(fast) == 0.0)} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup >= 1e6} {
      set setup ""
    }
    lassign [delay_chain $need(slow) $need(fast) $setup $pin_name] cell cells
    puts [format "%s: shift hold need %.3f ns slow, %.3f ns fast, func setup %s; %d %s" \
      $pin_name $need(slow) $need(fast) $setup $cells $cell]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [legal_point {*}[iterm_xy $iterm]] x y
    for {set index 0} {$index < $cells} {incr index} {
      set cell_name eco_shift_hold_[incr ::input_delay_count]
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name $cell_name -net_name ${cell_name}_net
    }
    incr added $cells
  }
  puts "$added delay cells ahead of register endpoints in shift mode"
}

# TEST CLOCK MUXES
# In shift mode the pixel and ring registers take core_clk through the test
# inputs of their clock muxes, which no functional path sees. A subtree whose
# mean arrival is early on the other core_clk registers gets delay cells
# ahead of its mux's test input, as far as its latest register stays below
# the latest of the others. In a trial on the routed database of flow_5 a
# delay cell there moved the subtree's mean by 0.08 ns at the slow corner, below
# the 0.28 ns that the tree's balance counts for a cell on a clock net; the
# room is counted at the delay cell's own slow figure.
set mux_cell_delay 0.1
set mux_room_delay 0.2
proc balance_test_muxes {figures} {
  lassign [dict get $figures sinks,core] core_low core_mean core_high
  foreach mux {u_core.u_pix_clk_mux.u_mux u_core.u_ring_clk_mux.u_mux} {
    if {![dict exists $figures sinks,$mux]} {
      continue
    }
    lassign [dict get $figures sinks,$mux] low mean high
    set need [expr {round(($core_mean - $mean) / $::mux_cell_delay)}]
    set room [expr {int(($core_high - $high) / $::mux_room_delay)}]
    set cells [expr {max(0, min($need, $room))}]
    puts [format "%s: shift arrivals %.3f to %.3f, mean %.3f against %.3f; %d delay cells at its test input" \
      $mux $low $high $mean $core_mean $cells]
    if {$cells > 0} {
      insert_delay [[[ord::get_db_block] findInst $mux] findITerm A1] $cells
    }
  }
}

# An SRAM pin that arrives more than sram_tolerance later than its lead gets
# back aim cells that the tree step put ahead of its leaf
# (balance_*, one load each), the one nearest the leaf first, as long as each
# cell's delay leaves the pin no earlier than the lead allows. The tree step
# aims on placement estimates: in shutdown_flow_2 it put a buf_1 behind two
# delay cells ahead of u_band1's leaf, which left that pin 0.12 ns behind its
# lead once routed, and the balance below only adds delay. This runs in the
# first round before the incremental global route starts, on the routed
# database's extracted arrivals: inside the incremental window the removal
# stopped on GRT-0703 in a trial. An SRAM that lost cells is not aimed again
# in that round, whose later arrivals are estimates.
proc take_out_sram_aim {inst mean} {
  set iterm [$inst findITerm A_CLK]
  set arrival [clock_arrival [sink_pin $iterm] core_clk]
  if {$arrival eq "" || ![sram_leaf [$iterm getNet]]} {
    return 0
  }
  set late [expr {$::macro_lead - ($mean - $arrival)}]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set removed 0
  while {$late > $::sram_tolerance} {
    set net [[$leaf findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set name [$cell getName]
    set loads [lsearch -all [lmap load [$net getITerms] {$load isInputSignal}] 1]
    if {![string match balance_* $name] || [llength $loads] != 1} {
      break
    }
    set out_arrival [clock_arrival [get_pins $name/X] core_clk]
    set in_arrival [clock_arrival [get_pins $name/A] core_clk]
    if {$out_arrival eq "" || $in_arrival eq ""} {
      break
    }
    set delay [expr {$out_arrival - $in_arrival}]
    if {$delay > $late + $::sram_tolerance} {
      break
    }
    set cells [get_cells $name]
    if {[llength $cells] != 1} {
      break
    }
    remove_buffers $cells
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      puts "$name: not removed"
      break
    }
    incr removed
    set late [expr {$late - $delay}]
    puts [format "%s: %s (%.3f ns) taken out ahead of its leaf, %.3f ns behind its lead before" \
      [$inst getName] $name $delay [expr {$late + $delay}]]
  }
  return $removed
}

set sram_taken_out {}
proc take_out_sram_aims {} {
  set mean [register_mean core_clk]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [take_out_sram_aim $inst $mean] > 0} {
      lappend ::sram_taken_out [$inst getName]
      incr removed
    }
  }
  puts "$removed SRAM clock pins late on their lead with aim cells taken out"
}

# SRAM CLOCK LEAD
# Each SRAM clock pin is aimed macro_lead ahead of the registers' mean
# arrival (doc/plan.rst, section Clock distribution). A pin that leads by
# more than that gets delay cells and small buffers ahead of its own leaf
# buffer (aim_sram_clock in clock_balance.tcl), as far as the macro's read
# paths have setup slack for them. A pin without a leaf of its own, as the
# tree before release 1.1 built them, gets delay cells at the pin.
proc balance_sram_clocks {} {
  set mean [register_mean core_clk]
  set inserted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] in $::sram_taken_out} {
      continue
    }
    set paths [find_timing_paths -from [get_cells [$inst getName]] -path_delay max -group_path_count 1]
    set setup [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 0.0}]
    set room [expr {max(0, int(($setup - 0.3) / $::room_delay))}]
    set cells [aim_sram_clock $inst $mean $room]
    if {$cells < 0} {
      set iterm [$inst findITerm A_CLK]
      set lead [expr {$mean - [clock_arrival [sink_pin $iterm] core_clk]}]
      set cells [expr {min($room, max(0, round(($lead - $::macro_lead) / $::cell_delay)))}]
      puts [format "%s: clock lead %.3f ns on the register mean %.3f, %d delay cells at the pin" \
        [$inst getName] $lead $mean $cells]
      if {$cells > 0} {
        insert_delay $iterm $cells
      }
    }
    incr inserted $cells
  }
  puts "$inserted cells ahead of SRAM clock pins"
  set ::sram_taken_out {}
}

# Buffers that the split creates have no extracted wire until the round is
# routed, so the balance of the same round leaves them out
# (fresh_clock_nodes, read by delay_early_nodes).
set fresh_clock_nodes {}

# CLOCK NET SPAN
# A clock net whose wire gives a sink a slow edge even from the largest
# buffer spans too far. Its sinks are parted in two, and the
# half farther from the driver gets a copy of the driver of its own, fed from
# the same net, so that both halves keep the same number of levels. Where the
# driver is a gate, a mux or a delay cell, or is fed by anything but a
# buf_16 or by a full net, the far half gets a buffer of its own below the driver instead. A
# buffer below the largest size is first given the next size.
set clone_count 0
# Sign-off's limit is 150 ps at the typical corner. flow_5 left
# u_band_buffer.stage0_skip at 0.196 ns typical, and a trial on its routed
# database, whose first round left that net alone, gave the same pin 0.227 ns
# at the slow corner: 0.16 ns slow keeps about 0.14 ns typical.
set clock_slew_limit 0.16
set clock_upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}
# A pin on a net that a pad drives is left out of the split and the count:
# that net reaches only the heads of the trunk, the always-on branch and the
# out_clk branch, and its edge at the master gate comes from the wire behind
# the pad, which no level below it shortens. In shutdown_flow_2 every round
# put one more buffer in series ahead of the always-on branch for it, 0.39 ns
# in all, while the master gate's edge stayed as it was. Sign-off's clocks
# check judges that pin as every other.
proc driven_by_pad {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]}]
}

proc slow_clock_pins {limit} {
  set pins {}
  set pad_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sink_pin $iterm]
      if {$pin eq ""} {
        continue
      }
      if {![get_property $pin is_register_clock]
          && !([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        if {[driven_by_pad [$iterm getNet]]} {
          incr pad_pins
          continue
        }
        lappend pins $iterm
      }
    }
  }
  if {$pad_pins > 0} {
    puts "$pad_pins clock pins with an edge over $limit ns on a pad's net, left to sign-off's clocks check"
  }
  return $pins
}

# The sinks are parted at the widest gap between them along either side,
# so that sinks on the two sides of an SRAM fall into different halves: in a
# trial on flow_5's routed database, halves taken at the median along the
# longer side each straddled a macro, and the copy for the far half landed
# beside the macro on the driver's side. Without a gap of 20 um the sinks
# are halved at the median along the longer side.
proc split_at_gap {items} {
  set best_gap 0.0
  set best {}
  foreach index {1 2} {
    set sorted [lsort -real -index $index $items]
    for {set at 1} {$at < [llength $sorted]} {incr at} {
      set gap [expr {[lindex $sorted $at $index] - [lindex $sorted [expr {$at - 1}] $index]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set best [list [lrange $sorted 0 [expr {$at - 1}]] [lrange $sorted $at end]]
      }
    }
  }
  if {$best_gap < 20.0} {
    return [bisect $items]
  }
  return $best
}

proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set nets {}
  foreach iterm [slow_clock_pins $limit] {
    dict set nets [[$iterm getNet] getName] 1
  }
  set split 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    # A buffer below the largest size takes the next one first: a leaf net's
    # slow edge mostly comes from its buffer's drive, and a larger buffer
    # keeps the net's sinks on one level without a wire to a new cell.
    if {[dict exists $::clock_upsize [$master getName]]} {
      set size [dict get $::clock_upsize [$master getName]]
      replace_cell [$driver_inst getName] $size
      puts "$name: [$driver_inst getName] takes $size"
      incr split
      continue
    }
    # The copy loads the net above with another buffer input and its wire,
    # which only a buffer of size 8 or more drives without a slow edge: a
    # delay cell there gave the copy a 1.2 ns edge in a trial. A gate, a mux
    # or a delay cell is not copied either.
    set copy 0
    if {[string match sg13g2_buf_* [$master getName]]} {
      set input_net [[$driver_inst findITerm A] getNet]
      set feeder [$input_net getFirstOutput]
      # A copy also adds its input and wire to the net above, and so delays
      # every subtree of that net: in shutdown_flow_2 copies of
      # clock_tree_1311 on the net of a buf_8 high in the trunk delayed most
      # of the registers by 0.1 ns a round. Only a buf_16 feeds a copy.
      set copy [expr {$feeder ne "NULL" && [llength [$input_net getITerms]] <= 8
        && [[[$feeder getInst] getMaster] getName] eq "sg13g2_buf_16"}]
    }
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [list $iterm {*}[iterm_xy $iterm] 0.0]
      }
    }
    # An SRAM's clock pins stay on the level that the tree gave them: a split
    # that moved u_band1's pin below a buffer of its own made it the latest
    # sink of flow_9 (runs/sram_clock_lead_9.rst). A net of one macro's pins
    # is only upsized, and elsewhere the SRAM pins stay with the driver.
    set sram_items {}
    set register_items {}
    foreach item $items {
      if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
        lappend sram_items $item
      } else {
        lappend register_items $item
      }
    }
    if {[llength $register_items] < 2} {
      continue
    }
    lassign [split_at_gap $register_items] first second
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [group_centre $first] first_x first_y
    lassign [group_centre $second] second_x second_y
    set far $second
    set far_x $second_x
    set far_y $second_y
    if {abs($first_x - [um $driver_x]) + abs($first_y - [um $driver_y])
        > abs($second_x - [um $driver_x]) + abs($second_y - [um $driver_y])} {
      set far $first
      set far_x $first_x
      set far_y $first_y
    }
    # Without a copy, the far half's buffer is a level of its own, so it takes
    # only the registers of that half: below it a tree node would delay its
    # whole subtree. In the first ECO trial on shutdown_flow_2's routed
    # database, round 1 put three subtrees of clock_tree_1311's net below a
    # new buffer and round 2 put that buffer below another one; the 1,212
    # registers below, u_reg_ring and u_correction among them, came 0.12 ns
    # later in round 2, and the latest of them set the insertion.
    if {!$copy} {
      set leaves {}
      foreach item $far {
        if {![is_tree_node [[lindex $item 0] getInst]]} {
          lappend leaves $item
        }
      }
      if {[llength $leaves] == 0} {
        puts "$name: its far half holds only tree nodes, left as it is"
        continue
      }
      set far $leaves
      lassign [group_centre $far] far_x far_y
    }
    # The copy goes to the centre of the far half. The slow edges of flow_5
    # were on leaf nets whose sinks lie on both sides of an SRAM, with the
    # driver on one side: a copy halfway lands beside the macro on the
    # driver's side, and its own wire still crosses it.
    lassign [legal_point $far_x $far_y] far_x far_y
    set clone_name eco_clock_split_[incr ::clone_count]
    lappend ::fresh_clock_nodes $clone_name
    if {!$copy} {
      # A level of its own for the far half, which the balance that follows
      # counts with the rest.
      insert_buffer -buffer_cell sg13g2_buf_16 -net $name -load_pins [lmap item $far {sink_pin [lindex $item 0]}] \
        -location [list $far_x $far_y] -buffer_name $clone_name -net_name ${clone_name}_net
      puts [format "%s: %d of %d sinks moved below %s at (%.1f, %.1f)" $name [llength $far] \
        [llength $items] $clone_name $far_x $far_y]
      incr split
      continue
    }
    set clone [odb::dbInst_create $block $master $clone_name]
    $clone setLocation [ord::microns_to_dbu $far_x] [ord::microns_to_dbu $far_y]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block ${clone_name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm X] connect $clone_net
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    puts [format "%s: %d of %d sinks moved to %s at (%.1f, %.1f)" $name [llength $far] \
      [llength $items] $clone_name $far_x $far_y]
    incr split
  }
  puts "$split clock nets with slow sink edges upsized or split"
}

# LATE BRANCHES
# The tree step trims early subtrees with delay cells on placement
# estimates, and once routed a subtree behind such cells can end up the
# latest of all: in a trial on flow_5's routed database the control
# registers of u_band1 sat 0.16 ns behind all others, behind a clock gate and
# two trim cells, and set the register skew at 0.656 ns. A branch is late
# where the registers below a delay cell of the tree arrive more than
# late_margin after the 99th percentile of all registers, or more than
# late_spread after their median; its cell comes out, if no sink below it
# then comes before the earliest register. Only the cell nearest the root of
# such a chain goes in one round, since arrivals are not timed again in
# between. A trial that judged branches against the earliest register instead
# took 22 cells out before the first balance, which put 135 back.
# The median bar catches a late group too large for the percentile: in
# repair_flow_2 the 446 registers below the write-back queue's gates arrived
# up to 3.82 ns against a median near 3.30 ns, behind a chain of three
# buffers that placement estimates had timed 0.3 ns earlier. A buffer whose
# loads are all tree nodes, and whose driver is a tree buffer of at least its
# size within repeater_reach, only adds a stage there, so it is a candidate as
# well. A larger buffer is not: taking out the buf_16 clock_tree_1285 put its
# loads on the buf_4 that drove it, and every register below came up to
# 0.1 ns later.
set late_margin 0.1
set late_spread 0.3
set repeater_reach 40.0
proc is_repeater {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set output_net [[$inst findITerm X] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$output_net eq "NULL" || $input_net eq "NULL"} {
    return 0
  }
  foreach iterm [net_loads $output_net] {
    if {![is_tree_node [$iterm getInst]]} {
      return 0
    }
  }
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL"
      || ![regexp {^sg13g2_buf_(\d+)$} [[[$driver getInst] getMaster] getName] -> driver_size]
      || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]
      || $driver_size < $size} {
    return 0
  }
  lassign [iterm_xy $driver] driver_x driver_y
  lassign [iterm_xy [$inst findITerm A]] x y
  return [expr {abs($x - $driver_x) + abs($y - $driver_y) <= $::repeater_reach}]
}

proc trim_late_branches {{dry 0}} {
  set block [ord::get_db_block]
  set ::balance_clock core_clk
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin core_clk]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set bulk [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
  set median [lindex $arrivals [expr {([llength $arrivals] - 1) / 2}]]
  set late_bar [expr {min($bulk + $::late_margin, $median + $::late_spread)}]
  puts [format "core_clk registers from %.3f ns, median %.3f ns, 99th percentile %.3f ns, latest %.3f ns, late after %.3f ns" \
    $earliest $median $bulk [lindex $arrivals end] $late_bar]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![is_repeater $inst]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
      continue
    }
    set in_arrival [clock_arrival [get_pins [$inst getName]/A] core_clk]
    set out_arrival [clock_arrival [get_pins [$inst getName]/X] core_clk]
    if {$in_arrival eq "" || $out_arrival eq ""} {
      continue
    }
    set latest [latest_register $output_net]
    if {$latest <= $late_bar} {
      continue
    }
    lassign [sink_window $output_net] low high
    set cell [expr {$out_arrival - $in_arrival}]
    if {$low eq "" || $low - $cell < $earliest} {
      continue
    }
    dict set candidates [$inst getName] [list $cell $latest $low]
  }
  # A candidate below another one waits for a later round. All are judged
  # before any comes out, or the cell below a removed one would find no
  # candidate above it: in repair_flow_2 whole chains came out at once and
  # left registers 0.19 ns before the earliest.
  set chosen {}
  dict for {name figures} $candidates {
    set inst [$block findInst $name]
    set above 0
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[dict exists $candidates [$driver_inst getName]]} {
        set above 1
        break
      }
      if {![is_tree_node $driver_inst]} {
        break
      }
      set input [$driver_inst findITerm [expr {[is_clock_gate $driver_inst] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {!$above} {
      lappend chosen $name
    }
  }
  set removed 0
  foreach name $chosen {
    lassign [dict get $candidates $name] cell latest low
    puts [format "%s: registers below up to %.3f ns, earliest sink %.3f ns, against the earliest register %.3f ns; the cell (%.3f ns) comes out" \
      $name $latest $low $earliest $cell]
    if {$dry} {
      continue
    }
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} {
      puts "$name: not removed"
      continue
    }
    incr removed
  }
  puts "$removed delay cells and repeaters taken out of late branches"
}

# SOFT RESET TREE
# The soft reset's clears must reach the register outputs within a cycle
# (scripts/soft_reset_timing), but no stage times them, since the clear arcs
# are off in timing. Placement repair buffers the reset nets for fanout and
# wire length alone, and in repair_flow_2 chains of up to twelve
# sg13g2_buf_1 put 7 ns on a clear and its worst path at -2.5 ns. Every
# buffer behind the gates on the soft reset takes at least sg13g2_buf_4, which
# brought that path to +0.6 ns on the same extracted wires.
proc soft_reset_buffers {pin} {
  set buffers {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend buffers $cell
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend buffers {*}[soft_reset_buffers $output]
      }
    }
  }
  return $buffers
}

proc soft_reset_gates {pin} {
  set gates {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend gates {*}[soft_reset_gates $output]
      }
    } elseif {![regexp {^sg13g2_(s?df|dl)} $master]} {
      lappend gates $cell
    }
  }
  return $gates
}

proc size_soft_reset_tree {} {
  set soft_flop [get_cells u_core.u_soft_reset_sync.q*]
  if {[llength $soft_flop] != 1} {
    error "[llength $soft_flop] cells match the soft reset flop"
  }
  set soft_output [get_pins -of_objects $soft_flop -filter "direction == output"]
  set buffers [soft_reset_buffers $soft_output]
  foreach gate [lsort -unique [soft_reset_gates $soft_output]] {
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      lappend buffers {*}[soft_reset_buffers $output]
    }
  }
  set sized 0
  foreach cell [lsort -unique $buffers] {
    if {[get_property [get_lib_cells -of_objects $cell] name] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [get_full_name $cell] sg13g2_buf_4
      incr sized
    }
  }
  puts "soft reset tree: [llength [lsort -unique $buffers]] buffers, $sized sized up to sg13g2_buf_4"
}

# ROUNDS
# A round's score is the sum of its negative slacks, func and shift, less
# 0.02 ns for each pin over a slew or capacitance limit and for each clock
# pin whose edge is slower than the split limit. Its database is kept
# as 6_3_eco_N, and the best one becomes 6_3_eco.
proc round_score {setup hold shift misses} {
  return [expr {min($setup, 0.0) + min($hold, 0.0) + min($shift, 0.0) - 0.02 * $misses}]
}

set shift [shift_timing 6_2_route]
set best_round 0
set best_score ""
electrical_pins

for {set round 1} {$round <= 4} {incr round} {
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
  # Late branches lose a delay cell before the incremental global route
  # starts, in the first round, whose session has no global route yet: inside
  # the incremental window the resizer's removal stopped on GRT-0703 in a
  # trial, and taking the cell out of the database directly crashed the
  # router's update.
  if {$round == 1} {
    trim_late_branches
    take_out_sram_aims
    size_soft_reset_tree
  }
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
  split_slow_clock_nets $clock_slew_limit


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
  set balance_clock core_clk
  balance_sram_clocks
  balance_test_muxes $shift
  delay_tester_inputs $shift
  delay_shift_endpoints $shift
  timing_figures

  release_test_controls
  repair_design
  hold_test_controls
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

  save_checkpoint 6_3_eco_$round
  read_extracted 6_3_eco_$round
  lassign [timing_figures] setup hold
  set misses [llength [electrical_pins]]
  set slow_clocks [llength [slow_clock_pins $clock_slew_limit]]
  puts "$slow_clocks clock pins with an edge over $clock_slew_limit ns at the slow corner"
  incr misses $slow_clocks
  set shift [shift_timing 6_3_eco_$round]
  set score [round_score $setup $hold [shift_hold $shift] $misses]
  puts [format "ECO round %d: func setup %.3f ns, hold %.3f ns, shift hold %.3f ns, %d electrical pins, score %.3f" \
    $round $setup $hold [shift_hold $shift] $misses $score]
  if {$best_score eq "" || $score > $best_score} {
    set best_round $round
    set best_score $score
  }
  if {$score == 0.0} {
    break
  }
}

puts "ECO round $best_round kept, score $best_score"
file copy -force $build_dir/6_3_eco_$best_round.odb $build_dir/6_3_eco.odb
