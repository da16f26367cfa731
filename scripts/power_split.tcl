# Splits the standard-cell power of a final database by unit, by clock
# subtree and by register group, for each SAIF run, at the typical corner.
#
#   SPLIT_ODB=build/flow/6_final.odb SPLIT_SPEF=build/flow/6_final.typ.spef \
#   SPLIT_RUNS="workload W.saif static S.saif ..." SPLIT_OUT=split.tsv \
#   openroad -no_init -exit scripts/power_split.tcl
#
# Each line of SPLIT_OUT is: kind, group, cells, then the power of each run in
# mW. SPLIT_SPEF may be 'placement' for estimates. Kinds: unit (every standard
# cell once), clock (the clock tree cells again, by the unit of the gate or
# test mux above them) and register (flops by register name).
# SRAMs and pads are left out, as in the power figures. SPLIT_DEBUG=1 lists the
# cells of the group between units by their master. make power-split runs it.
source [file join [file dirname [file normalize [info script]]] kit.tcl]

foreach name {SPLIT_ODB SPLIT_SPEF SPLIT_RUNS SPLIT_OUT} {
  if {![info exists ::env($name)]} {
    puts "power_split: FAIL $name is not set"
    exit 1
  }
}
foreach path [list $::env(SPLIT_ODB) {*}[expr {$::env(SPLIT_SPEF) eq "placement" ? {} : $::env(SPLIT_SPEF)}]] {
  if {![file exists $path]} {
    puts "power_split: FAIL no file $path"
    exit 1
  }
}
set scope power_trace/tb/dut
read_kit 1
read_design $::env(SPLIT_ODB)
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
if {$::env(SPLIT_SPEF) eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPLIT_SPEF)
}
set block [ord::get_db_block]

# UNITS
# Cells in a unit's hierarchy belong to it. The layout's own cells (repair,
# hold and antenna cells, scan hop buffers) take the unit of the loads that
# their output reaches through further such cells, or 'between units'.
proc unit_group {name} {
  if {[regexp {^u_core\.u_band_buffer\.u_tile_cost\.} $name]} {
    return "Tile cost"
  }
  if {![regexp {^u_core\.([A-Za-z0-9_]+)} $name -> unit]} {
    return ""
  }
  switch -glob -- $unit {
    u_correction {return "Correction"}
    u_band_buffer {return "Band buffer fill, skip flags and decisions"}
    u_pix_input {return "Pixel input and FIFO"}
    u_ref_port {return "Reference port"}
    u_tab* - u_ref? - u_band? - u_mem_bist {return "SRAM wrappers and BIST"}
    u_tile_coder {return "Tile coder"}
    u_clock_sleep {return "Clock shutdown control"}
    u_bit_packer - u_out_port {return "Bit packer and output port"}
    default {return "Register ring, resets and clock multiplexers"}
  }
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_supply $iterm]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_units {inst depth} {
  set units {}
  set net [output_net $inst]
  if {$net eq "NULL" || $depth > 20} {
    return $units
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_supply $iterm]} {
      continue
    }
    set load [$iterm getInst]
    set unit [unit_group [$load getName]]
    set found [expr {$unit eq "" ? [load_units $load [expr {$depth + 1}]] : [list $unit]}]
    foreach one $found {
      if {$one ni $units} {
        lappend units $one
      }
    }
  }
  return $units
}

# CLOCK TREE
# A cell whose output carries a clock, other than a clock gate or test mux,
# is a tree cell. Its subtree is named by the unit of the nearest gate or mux
# above it.
proc is_clock_cell {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  set pin [get_pins -quiet "[$inst getName]/[[[$net getFirstOutput] getMTerm] getName]"]
  return [expr {[llength $pin] == 1 && [sta::is_clock $pin]}]
}

# The root tree is parted at the master gate of the clock shutdown, the clock
# gate on a pad net whose tree reaches SRAM clock pins: above it the pad net
# feeds the always-on branch and the out_clk branch, which runs to a pad.
proc below_reaches {inst kind depth} {
  set net [output_net $inst]
  if {$net eq "NULL" || $depth > 40} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_supply $iterm]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {($kind eq "pad" && [$master getType] ne "CORE" && ![$master isBlock])
        || ($kind eq "sram" && [$master isBlock])} {
      return 1
    }
    if {[$master getType] eq "CORE" && [regexp {^sg13g2_(buf_|dlygate|inv_|s?lgcp_)} [$master getName]]
        && [below_reaches $load $kind [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

proc is_master_gate {inst} {
  if {![info exists ::master_gates]} {
    set ::master_gates {}
  }
  set name [$inst getName]
  if {![dict exists $::master_gates $name]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    dict set ::master_gates $name [expr {$driver ne "NULL" && [[$driver getInst] findITerm p2c] ne "NULL"
      && [below_reaches $inst sram 0]}]
  }
  return [dict get $::master_gates $name]
}

proc subtree_of {inst} {
  set start $inst
  for {set depth 0} {$depth < 40} {incr depth} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getMTerm] getName] in {A CLK A0 A1}} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return "root tree"
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return "root tree"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master] && [is_master_gate $inst]} {
      return "root tree below the master gate"
    }
    if {[regexp {^sg13g2_(s?lgcp_|mux2_)} $master]} {
      set unit [unit_group [$inst getName]]
      return "below the gates of [expr {$unit eq {} ? {the top level} : $unit}]"
    }
    if {[$inst findITerm p2c] ne "NULL"} {
      break
    }
  }
  if {![has_master_gate]} {
    return "root tree"
  }
  if {[below_reaches $start pad 0]} {
    return "root tree above the master gate, out_clk branch"
  }
  return "root tree above the master gate, always-on branch"
}

proc has_master_gate {} {
  if {![info exists ::has_master_gate]} {
    set ::has_master_gate 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] && [is_master_gate $inst]} {
        set ::has_master_gate 1
      }
    }
  }
  return $::has_master_gate
}

# CLASSES
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^sg13g2_(fill_|decap_)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set sta_inst [get_cells -quiet $name]
  if {[llength $sta_inst] != 1} {
    continue
  }
  set entry {}
  if {![regexp {^sg13g2_(s?lgcp_|mux2_)} $master_name] && [is_clock_cell $inst]} {
    lappend entry unit "Clock tree (buffers, delay cells, buffers on clock nets)"
    lappend entry clock [subtree_of $inst]
  } else {
    set unit [unit_group $name]
    if {$unit eq ""} {
      set units [load_units $inst 0]
      set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "Buffers on nets between units"}]
    }
    lappend entry unit $unit
    if {[info exists ::env(SPLIT_DEBUG)] && $unit eq "Buffers on nets between units"} {
      dict incr ::debug_masters $master_name
    }
    if {[regexp {^sg13g2_s?df} $master_name]} {
      set register [string map {\\ {}} $name]
      regsub {\$_[A-Za-z0-9_]+$} $register {} register
      regsub {\[[0-9]+\]$} $register {[*]} register
      lappend entry register $register
    }
  }
  lappend classes $sta_inst $entry
}
puts "power_split: [expr {[llength $classes] / 2}] standard cells classed"
if {[info exists ::env(SPLIT_DEBUG)]} {
  puts "between units: $::debug_masters"
}

# POWER
set runs {}
set sums {}
set counts {}
foreach {run saif} $::env(SPLIT_RUNS) {
  if {![file exists $saif]} {
    puts "power_split: FAIL no SAIF $saif"
    exit 1
  }
  lappend runs $run
  read_saif -scope $scope $saif
  foreach {sta_inst entry} $classes {
    set total [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    foreach {kind group} $entry {
      dict set sums $kind $group $run [expr {[dict exists $sums $kind $group $run] ? [dict get $sums $kind $group $run] + $total : $total}]
      if {$run eq [lindex $runs 0]} {
        dict incr counts "$kind\t$group"
      }
    }
  }
  puts "power_split: $run done"
}

set channel [open $::env(SPLIT_OUT) w]
puts $channel "kind\tgroup\tcells\t[join $runs \t]"
dict for {kind groups} $sums {
  dict for {group values} $groups {
    set line [list $kind $group [dict get $counts "$kind\t$group"]]
    foreach run $runs {
      lappend line [format %.4f [expr {[dict get $values $run] * 1e3}]]
    }
    puts $channel [join $line \t]
  }
}
close $channel
puts "power_split: written to $::env(SPLIT_OUT)"
