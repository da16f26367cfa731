# Sourced by cts.tcl, on placement estimates, and by eco.tcl, on extracted
# parasitics. Both set balance_clock before calling balance_clock_tree.

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Slow-corner arrival of the rising clock edge at a pin, midway between its
# early and late paths, in ns.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc input_pad {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  error "no input pad on $port"
}

proc sink_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1}}]
}

# SETTINGS
# Early subtrees are delayed at their root until every sink of a clock lies in
# the window below the latest register. The SRAM clock pins aim the lead below
# that, against the macros' input hold of up to 1.0 ns at the slow corner.
# A delay cell takes 0.25 to 0.3 ns, and up to 0.5 ns as the first of a chain
# on a slow edge, so the room below the latest register is counted at the
# longer figure to avoid pushing a subtree past it.
set window 0.3
set macro_lead 0.2
set cell_delay 0.28
set room_delay 0.35
set delay_cell sg13g2_dlygate4sd1_1
set balance_count 0

# TREE WALK
# Sinks and nodes of the clock network below a net, through buffers, gates
# and the test clock muxes. The out_clk pad is left where the builder put it.
proc tree_below {net} {
  set nodes {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs $output
      }
    }
    set master [[$inst getMaster] getName]
    if {[llength $outputs] == 1 && [regexp {^sg13g2_(buf_|dlygate|s?lgcp_|mux2_)} $master]} {
      lappend nodes $iterm [[lindex $outputs 0] getNet]
    } elseif {[[$inst getMaster] isBlock] || [get_property [sink_pin $iterm] is_register_clock]} {
      lappend sinks $iterm
    }
  }
  return [list $nodes $sinks]
}

# Arrivals of the sinks under a net, with the macros shifted by their lead.
proc sink_window {net} {
  lassign [tree_below $net] nodes sinks
  set low {}
  set high {}
  foreach iterm $sinks {
    set arrival [clock_arrival [sink_pin $iterm] $::balance_clock]
    if {$arrival eq ""} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + $::macro_lead}]
    }
    set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
    set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
  }
  foreach {iterm below} $nodes {
    lassign [sink_window $below] below_low below_high
    if {$below_low ne ""} {
      set low [expr {$low eq "" ? $below_low : min($low, $below_low)}]
      set high [expr {$high eq "" ? $below_high : max($high, $below_high)}]
    }
  }
  return [list $low $high]
}

proc latest_register {net} {
  lassign [tree_below $net] nodes sinks
  set latest 0.0
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set arrival [clock_arrival [sink_pin $iterm] $::balance_clock]
      if {$arrival ne ""} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  foreach {iterm below} $nodes {
    set latest [expr {max($latest, [latest_register $below])}]
  }
  return $latest
}

# DELAY CELLS
proc insert_delay {iterm cells} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    set name balance_[incr ::balance_count]
    set net [$iterm getNet]
    insert_buffer -buffer_cell $::delay_cell -net [$net getName] -load_pins [list [sink_pin $iterm]] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  }
}

# A gate's delay goes behind it, where it toggles only while the gate is open.
# The gate then sees its clock earlier than its registers, which leaves the
# enable less setup time and more hold time.
proc insert_delay_after_gate {gate cells} {
  lassign [$gate getLocation] x y
  set gated_net [[$gate findITerm GCLK] getNet]
  for {set index 0} {$index < $cells} {incr index} {
    set name balance_[incr ::balance_count]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sink_pin $iterm]
      }
    }
    insert_buffer -buffer_cell $::delay_cell -net [$gated_net getName] -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  }
}

# A chain of delay cells goes ahead of each node whose whole subtree is
# early, nearest the root first, so that one chain serves many sinks. Where
# the subtree's own spread leaves room for fewer cells than its earliest sink
# needs, its branches are balanced below the chain as well. Arrivals are not
# timed again within a pass, so cells inserted above count at cell_delay.
proc delay_early_nodes {net latest {offset 0.0}} {
  lassign [tree_below $net] nodes sinks
  set inserted 0
  foreach {iterm below} $nodes {
    lassign [sink_window $below] low high
    if {$low eq ""} {
      continue
    }
    set low [expr {$low + $offset}]
    set high [expr {$high + $offset}]
    set need [expr {round(($latest - 0.6 * $::window - $low) / $::cell_delay)}]
    set room [expr {int(($latest - $high) / $::room_delay)}]
    set cells [expr {max(0, min($need, $room))}]
    if {$cells > 0} {
      if {[is_clock_gate [$iterm getInst]]} {
        insert_delay_after_gate [$iterm getInst] $cells
      } else {
        insert_delay $iterm $cells
      }
      incr inserted $cells
    }
    if {$need > $cells} {
      incr inserted [delay_early_nodes $below $latest [expr {$offset + $cells * $::cell_delay}]]
    }
  }

  # A register that is early on a net whose other loads are not gets a
  # delay cell of its own.
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival [sink_pin $iterm] $::balance_clock]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival + $offset}]
    set need [expr {round(($latest - 0.6 * $::window - $arrival) / $::cell_delay)}]
    set room [expr {int(($latest - $arrival) / $::room_delay)}]
    set cells [expr {min($need, $room)}]
    if {$cells > 0} {
      insert_delay $iterm $cells
      incr inserted $cells
    }
  }
  return $inserted
}
