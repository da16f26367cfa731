source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow clock_balance.tcl]

# The database defaults to the clock tree checkpoint and can be named in
# CLOCK_ODB. A routed database is timed from its extracted slow-corner SPEF
# when CLOCK_SPEF names one, else from placement estimates.
if {[info exists ::env(CLOCK_ODB)]} {
  set database [file normalize $::env(CLOCK_ODB)]
} else {
  set database $build_dir/5_cts.odb
}
set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}

# TARGETS
set corner slow
set max_insertion 3.5
set max_skew 0.6
# Every SRAM clock pin leads the registers' mean by macro_lead (clock_balance.tcl)
# within this much (doc/plan.rst, section Clock shutdown between frames).
set max_lead_error 0.1
set clock_names {core_clk pix_clk ring_clk}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

if {![file exists $database]} {
  puts "FAIL no database at $database"
  exit 2
}
read_db $database
read_timing_libraries
set_rc
# Clock nets are routed on Metal4 and Metal5, as in flow/cts.tcl.
set_wire_rc -clock -layer Metal4

# SINK ARRIVALS
# Each clock pin gets the late arrival of its rising edge and the midpoint of
# its early and late arrivals at the slow corner, in ns from the clock port.
# The midpoint takes the 5% derates out again, so insertion delay and skew
# are judged on it, and the late arrival is printed beside it.
# Clock gates and the test clock muxes pass the clock on and are no sinks.
proc sink_arrivals {pin} {
  set arrivals {}
  dict for {clock times} [clock_edge_arrivals $pin $::corner] {
    lassign $times early late
    dict set arrivals $clock [list $late [expr {($early + $late) / 2}]]
  }
  return $arrivals
}

proc passes_clock_on {pin} {
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# Pin of the pad cell on a port: pad on the board side, c2p or p2c inside.
proc pad_pin {port name} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] findITerm $name] ne "NULL"} {
        return [get_pins -quiet "[[$iterm getInst] getName]/$name"]
      }
    }
  }
  return {}
}

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# TIMING
puts "mode $mode, corner $corner, $database"
read_constraints $mode
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef -corner $corner $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

foreach name $clock_names {
  set registers($name) {}
  set macros($name) {}
}
foreach pin [all_registers -clock_pins] {
  if {[passes_clock_on $pin]} {
    continue
  }
  set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  dict for {clock arrival} [sink_arrivals $pin] {
    set entry [list [get_full_name $pin] {*}$arrival]
    if {$is_macro} {
      lappend macros($clock) $entry
    } else {
      lappend registers($clock) $entry
    }
  }
}

foreach name $clock_names {
  if {[llength $registers($name)] == 0} {
    continue
  }
  set late [lmap entry $registers($name) {lindex $entry 1}]
  set middle [lmap entry $registers($name) {lindex $entry 2}]
  lassign [statistics $middle] low mean high

  # Insertion delay counts from the clock pad. The board's driver, which the
  # SDC models at the port, comes before it.
  set source [pad_pin $name pad]
  set board 0.0
  if {[llength $source] == 1 && [dict exists [sink_arrivals $source] $name]} {
    set board [lindex [dict get [sink_arrivals $source] $name] 1]
  }
  set insertion [expr {$high - $board}]
  set skew [expr {$high - $low}]
  puts [format "%-9s registers %6d  insertion %.3f  at the pad %.3f  mean %.3f  earliest %.3f  latest %.3f (late %.3f)  skew %.3f" \
    $name [llength $middle] $insertion $board $mean $low $high [tcl::mathfunc::max {*}$late] $skew]

  set spread_low $low
  set spread_high $high
  set lead_misses {}
  foreach entry [lsort -index 2 -real $macros($name)] {
    lassign $entry pin macro_late macro_middle
    set lead [expr {$mean - $macro_middle}]
    puts [format "    macro %-40s late %.3f  mid %.3f  lead on the register mean %.3f (planned %.2f)" \
      $pin $macro_late $macro_middle $lead $::macro_lead]
    if {abs($lead - $::macro_lead) > $max_lead_error} {
      lappend lead_misses [format "%s %.3f" $pin $lead]
    }
    set insertion [expr {max($insertion, $macro_middle - $board)}]
    set spread_low [expr {min($spread_low, $macro_middle)}]
    set spread_high [expr {max($spread_high, $macro_middle)}]
  }
  set spread [expr {$spread_high - $spread_low}]

  set label "$name $mode"
  if {$insertion <= $max_insertion} {
    pass [format "%s insertion %.3f ns (limit %.1f)" $label $insertion $max_insertion]
  } else {
    fail [format "%s insertion %.3f ns over %.1f" $label $insertion $max_insertion]
  }
  if {$skew <= $max_skew} {
    pass [format "%s register skew %.3f ns (limit %.1f)" $label $skew $max_skew]
  } else {
    fail [format "%s register skew %.3f ns over %.1f" $label $skew $max_skew]
  }
  if {[llength $macros($name)] > 0} {
    if {[llength $lead_misses] == 0} {
      pass [format "%s SRAM clock leads within %.1f ns of the planned %.2f ns" $label $max_lead_error $::macro_lead]
    } else {
      fail [format "%s SRAM clock leads off the planned %.2f ns by more than %.1f ns: %s" \
        $label $::macro_lead $max_lead_error [join $lead_misses ", "]]
    }
    if {$spread <= $max_skew} {
      pass [format "%s skew with macros %.3f ns (limit %.1f)" $label $spread $max_skew]
    } else {
      fail [format "%s skew with macros %.3f ns over %.1f" $label $spread $max_skew]
    }
  }
}

# FORWARDED CLOCK
# The registers behind the east data pads must be clocked at least 0.45 ns
# after the out_clk pad input, or the board's hold fails at the fast corner.
if {$mode eq "func"} {
  set clock_pad [pad_pin out_clk c2p]
  set data_pads [lmap port [get_ports {out_data[*] out_valid out_band_start}] {pad_pin [get_full_name $port] c2p}]
  set launch_pins [get_fanin -to $data_pads -startpoints_only -flat]
  set out_arrivals {}
  foreach pin $launch_pins {
    set arrivals [sink_arrivals $pin]
    if {[dict exists $arrivals core_clk]} {
      lappend out_arrivals [lindex [dict get $arrivals core_clk] 1]
    }
  }
  if {[llength $clock_pad] == 1 && [llength $out_arrivals] > 0} {
    set pad_arrival [lindex [dict get [sink_arrivals $clock_pad] core_clk] 1]
    lassign [statistics $out_arrivals] low mean high
    puts [format "out_clk   pad input %.3f  output registers %.3f to %.3f, %.3f after the pad" \
      $pad_arrival $low $high [expr {$low - $pad_arrival}]]
  } else {
    fail "out_clk pad input or the output registers not found"
  }
}

if {$failures > 0} {
  puts "\n$failures clock targets missed"
  exit 1
}
puts "\nclock targets met"
exit 0
