source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# DESIGN
set mode $::env(SOFT_RESET_MODE)
set corner $::env(SOFT_RESET_CORNER)
set parasitics $::env(SOFT_RESET_PARASITICS)
read_db $::env(SOFT_RESET_ODB)
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
set_rc
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {$parasitics eq "placement"} {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
} else {
  read_spef -corner $corner $parasitics
}

# Recovery and removal time only the release of a reset. The clear and preset
# arcs carry its assertion to the register outputs, and they are off by default.
set ::sta_preset_clear_arcs_enabled 1

proc result {args} {
  puts "soft_reset $::mode $::corner [join $args]"
}

# SOFT RESET FLOP
set soft_flop [get_cells u_core.u_soft_reset_sync.q*]
if {[llength $soft_flop] != 1} {
  result error "[llength $soft_flop] cells match the soft reset flop"
  exit 1
}
set soft_output [get_pins -of_objects $soft_flop -filter "direction == output"]
if {[llength $soft_output] != 1} {
  result error "the soft reset flop has [llength $soft_output] outputs"
  exit 1
}

# GATES ON THE SOFT RESET
# The first cells past buffers and inverters on the flop's output, except
# register inputs such as the next scan flop. A gate whose every arc from the
# soft reset is disabled by a constant blocks it, as test_mode does in shift
# mode.
proc is_repeater {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc gate_inputs {pin} {
  set inputs {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[is_repeater $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend inputs {*}[gate_inputs $output]
      }
    } else {
      lappend inputs $load
    }
  }
  return $inputs
}

set open_gates 0
foreach input [gate_inputs $soft_output] {
  set cell [get_cells -of_objects $input]
  set arcs 0
  set blocked 0
  set reasons {}
  foreach edge [concat {*}[get_timing_edges -of_objects $cell]] {
    if {[[$edge from] pin] ne $input} {
      continue
    }
    incr arcs
    if {[sta::Edge_is_disabled_constant $edge]} {
      incr blocked
      lappend reasons [sta::edge_disable_reason_verbose $edge]
    }
  }
  if {$arcs == 0} {
    continue
  }
  if {$blocked == $arcs} {
    result blocked [get_full_name $input] [lindex $reasons 0]
  } else {
    result open [get_full_name $input]
    incr open_gates
  }
}

# HELD REGISTERS
# A register is held when its clear or preset is at its active level with
# soft_reset_core at 1 under the mode's case analysis. Held registers are set
# to their reset values and the search repeats, which adds the pixel domain
# behind its reset synchronizer. Their inputs are no endpoints, because their
# own clear holds them for the whole soft reset. It is set and ended by two
# ring writes, so it lasts at least 88 ring_clk cycles (a frame of 80 bits
# and the 8 idle cycles before it), about 770 core_clk cycles at 10 MHz,
# where two would be enough.
set reset_values {RESET_B {Q 0 Q_N 1} SET_B {Q 1 Q_N 0}}
set registers [all_registers -cells]
set async_inputs {}
foreach register $registers {
  set name [get_full_name $register]
  set is_register($name) 1
  set outputs($name) {}
  foreach pin [get_pins -of_objects $register] {
    set port [get_property $pin lib_pin_name]
    if {[dict exists $reset_values $port]} {
      lappend async_inputs [list $name $port $pin]
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs($name) $port $pin
    }
  }
}

array set held {}
set held_resets {}
set forced [list $soft_output]
set_case_analysis 1 $soft_output
while {1} {
  set found {}
  foreach entry $async_inputs {
    lassign $entry name port pin
    if {![info exists held($name)] && [sta::pin_sim_logic_value $pin] eq "0"} {
      set held($name) 1
      lappend found $entry
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach entry $found {
    lassign $entry name port pin
    lappend held_resets $pin
    set values [dict get $reset_values $port]
    foreach {output output_pin} $outputs($name) {
      if {[dict exists $values $output]} {
        set_case_analysis [dict get $values $output] $output_pin
        lappend forced $output_pin
      }
    }
  }
}
unset_case_analysis $forced
result held [llength $held_resets]

# CLEAR PATHS
# Every path from the soft reset flop through a held register's clear to an
# endpoint outside the held registers: SRAM pins, output ports, registers
# cleared by the chip reset alone and clock gate enables. Setup is checked at
# the next edge and hold at the launching one, and the constraints' crossing
# exceptions apply as in sign-off.
proc endpoint_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[info exists ::held([get_full_name $cell])]} {
    return held
  }
  if {[get_property $cell ref_name] in $::macro_names} {
    return macro
  }
  if {[info exists ::is_register([get_full_name $cell])]} {
    return register
  }
  if {[holds_only_held $cell]} {
    return held
  }
  return gate
}

# A clock gate whose clock reaches held registers alone is excluded too: a
# short pulse from an enable that changes late cannot move a register under
# its clear.
proc holds_only_held {cell} {
  set name [get_full_name $cell]
  if {[info exists ::only_held($name)]} {
    return $::only_held($name)
  }
  set result 1
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set sink [get_cells -of_objects $load]
      set sink_name [get_full_name $sink]
      if {[info exists ::is_register($sink_name)]} {
        set ok [info exists ::held($sink_name)]
      } elseif {[get_property $sink ref_name] in $::macro_names} {
        set ok 0
      } else {
        set ok [holds_only_held $sink]
      }
      if {!$ok} {
        set result 0
        break
      }
    }
    if {!$result} {
      break
    }
  }
  set ::only_held($name) $result
  return $result
}

proc clear_pin {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin in $::held_resets} {
      return [get_full_name $pin]
    }
  }
  return "?"
}

proc report_side {check side} {
  if {[llength $::held_resets] == 0} {
    result $check endpoints 0
    return 0
  }
  set paths [find_timing_paths -from $::soft_flop -through $::held_resets -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach kind {macro port register gate} {
    set kinds($kind) 0
    set kind_worst($kind) ""
  }
  foreach path $paths {
    set kind [endpoint_kind [get_property $path endpoint]]
    if {$kind eq "held"} {
      continue
    }
    incr kinds($kind)
    set slack [get_property $path slack]
    if {$kind_worst($kind) eq "" || $slack < [get_property $kind_worst($kind) slack]} {
      set kind_worst($kind) $path
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  set count [expr {$kinds(macro) + $kinds(port) + $kinds(register) + $kinds(gate)}]
  if {$count == 0} {
    result $check endpoints 0
    return 0
  }

  # Worst path of each kind, then the summary
  foreach kind {macro port register gate} {
    set path $kind_worst($kind)
    if {$path ne ""} {
      result worst $check $kind [format %.3f [get_property $path slack]] \
        clear [clear_pin $path] end [get_full_name [get_property $path endpoint]]
    }
  }
  result $check endpoints $count macro $kinds(macro) port $kinds(port) register $kinds(register) \
    gate $kinds(gate) slack [format %.3f [get_property $worst slack]] \
    clear [clear_pin $worst] end [get_full_name [get_property $worst endpoint]]
  sta::report_path_end $worst
  return $count
}

set setup_count [report_side setup max]
set hold_count [report_side hold min]
if {$open_gates == 0} {
  result done blocked
} else {
  result done open
}
