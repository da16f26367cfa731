# Shift-mode timing of an ECO stage at one corner, for flow/eco.tcl, which
# times func mode in its own session and runs this once a corner. One corner
# is loaded at a time, as sign-off times them. The figures go to a file of
# lines that eco.tcl reads:
#   port NAME SLACK          worst hold or removal slack from a tester input
#   end PIN SLACK            a hold or removal endpoint below 0.06 ns on a
#                            path from a register
#   inend PIN SLACK PORT     a hold or removal endpoint below 0.06 ns on a
#                            path from a tester input
#   worst SETUP HOLD COUNT   worst setup and hold or removal slack, and the
#                            number of hold or removal endpoints below zero
#   sinks GROUP LOW MEAN HIGH  clock arrivals of the registers below each test
#                            clock mux, and of the other core_clk registers
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
set output $::env(ECO_SHIFT_OUT)

read_db $build_dir/$stage.odb
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
set_rc
set_dont_use_cells
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner $corner $build_dir/eco.$corner.spef

set channel [open $output.tmp w]

# TESTER INPUTS
sta::worst_slack_cmd min
foreach port [get_ports {pix_data[*] pix_line_valid pix_frame_valid ring_sel ring_in rst_n scan_in[*] scan_en}] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  puts $channel [format "port %s %.4f" [get_full_name $port] [get_property [lindex $paths 0] slack]]
}

# ENDPOINT HOLD
# Hold or removal endpoints within 0.06 ns of a miss on paths that start at a
# register, such as scan paths between subtrees that the test muxes feed, and
# on paths from a tester input, whose chain behind the pad may have no func
# setup left for the short branches.
foreach path_end [find_timing_paths -path_delay min -slack_max 0.06 -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[$start is_top_level_port]} {
    puts $channel [format "inend %s %.4f %s" $endpoint [get_property $path_end slack] [get_full_name $start]]
  } else {
    puts $channel [format "end %s %.4f" $endpoint [get_property $path_end slack]]
  }
}

# WORST SLACK
set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
set count [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
puts $channel [format "worst %.4f %.4f %d" $setup $hold $count]

# TEST CLOCK MUX BALANCE
# In shift mode every register runs on core_clk; those below the test muxes
# get it through the muxes' test inputs.
set muxes {u_core.u_pix_clk_mux.u_mux u_core.u_ring_clk_mux.u_mux}
set below_mux {}
foreach mux $muxes {
  set arrivals($mux) {}
  foreach pin [get_fanout -from [get_pins $mux/X] -endpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set below_mux [get_full_name $pin] 1
      set times [clock_edge_arrivals $pin $corner]
      if {[dict exists $times core_clk]} {
        lassign [dict get $times core_clk] early late
        lappend arrivals($mux) [expr {($early + $late) / 2}]
      }
    }
  }
}
set arrivals(core) {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $below_mux [get_full_name $pin]]
      || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set times [clock_edge_arrivals $pin $corner]
  if {[dict exists $times core_clk]} {
    lassign [dict get $times core_clk] early late
    lappend arrivals(core) [expr {($early + $late) / 2}]
  }
}
foreach group [list core {*}$muxes] {
  set values $arrivals($group)
  if {[llength $values] == 0} {
    continue
  }
  puts $channel [format "sinks %s %.4f %.4f %.4f" $group [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $channel
file rename -force $output.tmp $output
