# Clock tree procedures. Sourced by cts.tcl, which builds and trims the tree
# on placement estimates; by eco.tcl, which trims it again on extracted
# parasitics; and by scripts/clock_report.tcl, for the sink arrivals. The
# trimming procedures read the clock to balance from balance_clock.

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Arrivals of the rising clock edge at a pin at one corner, in ns from the
# edge of each clock that reaches it: a dict of clock -> {early late}.
# scripts/clock_report.tcl takes its sink arrivals from here too.
proc clock_edge_arrivals {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]
          && $path_corner eq $corner} {
        dict lappend found $clock [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      }
    }
    $paths finish
  }
  set arrivals {}
  dict for {clock times} $found {
    dict set arrivals $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $arrivals
}

# Slow-corner arrival of the rising clock edge at a pin, midway between its
# early and late paths, in ns.
proc clock_arrival {pin clock} {
  set arrivals [clock_edge_arrivals $pin slow]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  lassign [dict get $arrivals $clock] early late
  return [expr {($early + $late) / 2}]
}

proc input_pad {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  error "no input pad on $port"
}

# The master gate that stops the core_clk tree between frames: the clock gate
# on the core_clk pad net that clocks the SRAMs. Delay never goes behind it,
# since every sink of core_clk but the always-on branch lies below it.
proc is_master_gate {inst} {
  if {![info exists ::master_gate_name]} {
    set ::master_gate_name ""
    foreach iterm [[[[input_pad core_clk] findITerm p2c] getNet] getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_gate $gate]} {
        continue
      }
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set ::master_gate_name [$gate getName]
        }
      }
    }
  }
  return [expr {[$inst getName] eq $::master_gate_name}]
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
# The cells go beside the pin, not the cell's origin: an SRAM's clock pin
# lies hundreds of um from its origin.
proc insert_delay {iterm cells} {
  lassign [legal_point {*}[iterm_xy $iterm]] x y
  for {set index 0} {$index < $cells} {incr index} {
    set name balance_[incr ::balance_count]
    set net [$iterm getNet]
    insert_buffer -buffer_cell $::delay_cell -net [$net getName] -load_pins [list [sink_pin $iterm]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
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
    # An SRAM's own leaf is aimed by aim_sram_clock, on the registers' mean.
    if {[sram_leaf $below]} {
      continue
    }
    # A buffer that the ECO's split made in this round has no extracted wire
    # yet, so its subtree looks early: in the first routed run with the clock
    # shutdown a delay cell went ahead of such a copy, and once routed the
    # register below it (u_band_buffer.dp_busy) arrived 0.12 ns after every
    # other and set the insertion at 3.490 ns.
    if {[info exists ::fresh_clock_nodes] && [[$iterm getInst] getName] in $::fresh_clock_nodes} {
      continue
    }
    lassign [sink_window $below] low high
    if {$low eq ""} {
      continue
    }
    set low [expr {$low + $offset}]
    set high [expr {$high + $offset}]
    set need [expr {round(($latest - 0.6 * $::window - $low) / $::cell_delay)}]
    set room [expr {int(($latest - $high) / $::room_delay)}]
    set cells [expr {max(0, min($need, $room))}]
    if {[is_master_gate [$iterm getInst]]} {
      set cells 0
    }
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

# A net whose loads are the clock pins of one SRAM.
proc sram_leaf {net} {
  set macros {}
  foreach iterm [net_loads $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    dict set macros [[$iterm getInst] getName] 1
  }
  return [expr {[dict size $macros] == 1}]
}

# BUFFER SIZES
# The builder chooses a buffer by the span that it drives, which leaves most
# leaf and level buffers stronger than their load needs, and every clock
# buffer toggles at the full clock rate while its branch runs. A tree buffer
# whose worst load edge is within size_margin at the slow corner takes the
# next smaller size, in one batch, and goes back where the parasitics,
# estimated again, give a load edge over size_limit. On the shutdown tree's
# first placement, one such pass took 644 of 1,339 buffers a size down
# (268 sg13g2_buf_8, 372 sg13g2_buf_4, 4 sg13g2_buf_16) and put 0.13 ns on the
# latest register before the trim; a second pass put 0.08 ns more on it and
# left 20 load edges over the limit, so there is one pass.
set size_margin 0.07
set size_limit 0.12
set smaller_size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}

proc load_edge {inst} {
  set worst 0.0
  foreach iterm [net_loads [node_output $inst]] {
    set slew [get_property [sink_pin $iterm] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Call with the parasitics estimated. Returns the number of buffers that
# stayed a size down.
proc downsize_tree_buffers {estimate} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clock_tree_* [$inst getName]] || ![dict exists $::smaller_size $master]
        || [load_edge $inst] > $::size_margin} {
      continue
    }
    lappend changed [list $inst $master]
  }
  foreach entry $changed {
    lassign $entry inst master
    replace_cell [$inst getName] [dict get $::smaller_size $master]
  }
  # replace_cell leaves the nets' estimates stale, so they are made again
  # before the edges are read.
  eval $estimate
  set kept 0
  foreach entry $changed {
    lassign $entry inst master
    if {[load_edge $inst] > $::size_limit} {
      replace_cell [$inst getName] $master
    } else {
      incr kept
    }
  }
  eval $estimate
  puts "[llength $changed] tree buffers a size down, [expr {[llength $changed] - $kept}] of them back"
  return $kept
}

# SRAM CLOCK AIM
# Delay cells come in steps of 0.2 to 0.3 ns, so the trim leaves an SRAM
# clock pin up to 0.15 ns off its lead, against the 0.1 ns that the clock
# report allows. Ahead of the SRAM's own leaf buffer, a delay cell takes about
# 0.2 ns and a sg13g2_buf_1 about 0.09 ns at the slow corner (measured on the
# shutdown tree's first placement), so a pin that leads by more than
# sram_tolerance beyond macro_lead gets both kinds, at most max_cells of them.
# The tree step aims bias early, since the legalization and repair after it
# moved two pins up to 0.05 ns later and only delay can be added afterwards.
# Returns the number of cells, or -1 if the pin has no leaf of its own.
set sram_delay_step 0.21
set sram_buffer_step 0.09
set sram_buffer_cell sg13g2_buf_1
set sram_tolerance 0.05
proc aim_sram_clock {inst mean max_cells {bias 0.0}} {
  set iterm [$inst findITerm A_CLK]
  set arrival [clock_arrival [sink_pin $iterm] core_clk]
  if {$arrival eq ""} {
    return 0
  }
  set excess [expr {$mean - $arrival - $::macro_lead - $bias}]
  if {$excess <= $::sram_tolerance} {
    return 0
  }
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  if {![sram_leaf [$iterm getNet]] || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    return -1
  }
  set delays [expr {int(($excess + 0.04) / $::sram_delay_step)}]
  set buffers [expr {round(($excess - $delays * $::sram_delay_step) / $::sram_buffer_step)}]
  set cells [concat [lrepeat $delays $::delay_cell] [lrepeat $buffers $::sram_buffer_cell]]
  set cells [lrange $cells 0 [expr {$max_cells - 1}]]
  set input [$leaf findITerm A]
  lassign [legal_point {*}[iterm_xy $input]] x y
  foreach cell $cells {
    set name balance_[incr ::balance_count]
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list [sink_pin $input]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
  puts [format "%s: clock lead %.3f ns on the register mean %.3f, %d delay cells and %d buffers ahead of its leaf" \
    [$inst getName] [expr {$mean - $arrival}] $mean [expr {min($delays, [llength $cells])}] \
    [expr {[llength $cells] - min($delays, [llength $cells])}]]
  return [llength $cells]
}

proc register_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# TREE BUILDER
# Used by the tree step of cts.tcl. Buffer cells are chosen by the span of
# the group they drive, in um.
set leaf_cell sg13g2_buf_4
set level_cell sg13g2_buf_8
set long_cell sg13g2_buf_16
set leaf_span 150.0
set long_span 600.0
set level_limits {1500 8 1e9 2}
set leaf_limits {400 8 1e9 1}
set tree_count 0

proc is_tree_node {inst} {
  return [regexp {^sg13g2_(buf_|dlygate|s?lgcp_|mux2_)} [[$inst getMaster] getName]]
}

proc is_gate_or_mux {inst} {
  return [regexp {^sg13g2_(s?lgcp_|mux2_)} [[$inst getMaster] getName]]
}

proc node_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# Every macro with a halo of 6 um.
proc keep_outs {} {
  if {![info exists ::keep_out_boxes]} {
    set ::keep_out_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::keep_out_boxes [list [expr {[um [$box xMin]] - 6}] [expr {[um [$box yMin]] - 6}] \
          [expr {[um [$box xMax]] + 6}] [expr {[um [$box yMax]] + 6}]]
      }
    }
  }
  return $::keep_out_boxes
}

# A buffer that lands on a macro is pushed out over the macro's nearest edge.
proc legal_point {x y} {
  lassign [ord::get_core_area] left bottom right top
  set x [expr {min(max($x, $left + 8.0), $right - 8.0)}]
  set y [expr {min(max($y, $bottom + 8.0), $top - 8.0)}]
  foreach box [keep_outs] {
    lassign $box xl yl xh yh
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      set moves [list [list [expr {$x - $xl}] $xl $y] [list [expr {$xh - $x}] $xh $y] \
        [list [expr {$y - $yl}] $x $yl] [list [expr {$yh - $y}] $x $yh]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# GROUPS
# Items are {iterm x y delay}. Groups come from bisection along the longer
# side of a set.
proc group_centre {group} {
  set xs [lmap item $group {lindex $item 1}]
  set ys [lmap item $group {lindex $item 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $x $y $span]
}

proc bisect {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
}

# Limits are pairs of a span in um and the items allowed within it, widest
# last. A set is halved until each part keeps to them.
proc split_local {items limits} {
  lassign [group_centre $items] x y span
  set allowed 1
  foreach {reach most} $limits {
    if {$span <= $reach} {
      set allowed $most
      break
    }
  }
  if {[llength $items] <= $allowed} {
    return [list $items]
  }
  set groups {}
  foreach half [bisect $items] {
    lappend groups {*}[split_local $half $limits]
  }
  return $groups
}

# BUFFERS
proc new_buffer {master x y} {
  set block [ord::get_db_block]
  set name clock_tree_[incr ::tree_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [legal_point $x $y] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc hang {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc head_item {buffer} {
  set input [$buffer findITerm A]
  return [list $input {*}[iterm_xy $input] 0]
}

# Each group gets a buffer at its centre, which becomes one item of the level
# above.
proc buffer_groups {groups created_name} {
  upvar $created_name created
  set items {}
  foreach group $groups {
    lassign [group_centre $group] x y span
    set master [expr {$span > $::long_span ? $::long_cell : ($span > $::leaf_span ? $::level_cell : $::leaf_cell)}]
    foreach item $group {
      if {$master eq $::leaf_cell && [is_tree_node [[lindex $item 0] getInst]]} {
        set master $::level_cell
      }
    }
    set buffer [new_buffer $master $x $y]
    hang $group [node_output $buffer]
    lappend created $buffer
    lappend items [head_item $buffer]
  }
  return $items
}

# A tree of equal depth, so that every item sees the same number of levels.
# Registers far apart get leaf buffers of their own, since a long leaf net
# gives a slow edge at the clock pins. A weak driver, such as a clock gate,
# drives one buffer beside it.
proc build_tree {net items weak} {
  set created {}
  set limits $::leaf_limits
  foreach item $items {
    if {[is_tree_node [[lindex $item 0] getInst]]} {
      set limits $::level_limits
    }
  }
  while {[llength $items] > 1} {
    set groups [split_local $items $limits]
    set limits $::level_limits
    if {[llength $groups] == 1 && !$weak} {
      break
    }
    set items [buffer_groups $groups created]
  }
  hang $items $net
  return $created
}

# BANDS
# Loads are banded by the delay below them, deepest first, or into nodes and
# sinks. Each band of more than one load gets a tree under a head buffer of
# its own, and the heads and single loads then share one tree.
set band_width 0.25
proc build_bands {net items weak {by_kind 0}} {
  set items [lsort -real -decreasing -index 3 $items]
  set bands {}
  if {$by_kind} {
    set nodes {}
    set sinks {}
    foreach item $items {
      if {[is_tree_node [[lindex $item 0] getInst]]} {
        lappend nodes $item
      } else {
        lappend sinks $item
      }
    }
    set bands [lsearch -all -inline -not -exact [list $nodes $sinks] {}]
  } else {
    set band {}
    foreach item $items {
      if {[llength $band] > 0 && [lindex $band 0 3] - [lindex $item 3] > $::band_width} {
        lappend bands $band
        set band {}
      }
      lappend band $item
    }
    lappend bands $band
  }
  if {[llength $bands] == 1} {
    return [build_tree $net $items $weak]
  }
  set created {}
  set heads {}
  foreach band $bands {
    if {[llength $band] == 1} {
      lappend heads {*}$band
      continue
    }
    lassign [group_centre $band] x y span
    set head [new_buffer [expr {$span > $::long_span ? $::long_cell : $::level_cell}] $x $y]
    lappend created $head {*}[build_tree [node_output $head] $band 0]
    lappend heads [head_item $head]
  }
  lappend created {*}[build_tree $net $heads $weak]
  return $created
}

# DELAY BELOW A NODE
proc registers_below {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_node $inst]} {
      set output [node_output $inst]
      if {$output ne "NULL"} {
        lappend pins {*}[registers_below $output]
      }
    } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
      lappend pins [sink_pin $iterm]
    }
  }
  return $pins
}

# Mean delay from a node's output to its registers, on the first clock that
# reaches them, plus node_delay for the node itself. Its input edge is still
# slow while the net above it is unbuilt and would stretch its own delay.
set node_delay 0.2
proc delay_below {inst} {
  set registers [registers_below [node_output $inst]]
  foreach clock {core_clk pix_clk ring_clk} {
    set arrivals {}
    foreach pin $registers {
      set arrival [clock_arrival $pin $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set start [clock_arrival [sink_pin [[node_output $inst] getFirstOutput]] $clock]
    if {[llength $arrivals] > 0 && $start ne ""} {
      return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $start + $::node_delay}]
    }
  }
  return 0.0
}

# Delay that a load adds below it: the SRAM clock pins and the out_clk pad
# count their lead.
proc load_delay {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return $::macro_lead
  }
  if {[$master getType] ne "CORE"} {
    return $::out_clock_lead
  }
  if {[is_tree_node $inst]} {
    return [delay_below $inst]
  }
  return 0.0
}

proc load_items {net} {
  set items {}
  foreach iterm [net_loads $net] {
    lappend items [list $iterm {*}[iterm_xy $iterm] [load_delay $iterm]]
  }
  return $items
}

# TRUNK
# A strong buffer at the core edge by the pad, and one more every
# trunk_spacing, first along the pad's side of the core and then across to
# the centre buffer, which drives the given items. The pad is the net's driver
# unless given: the core_clk trunk hangs on the master gate below its pad.
proc build_trunk {pad_net items {pad ""}} {
  if {$pad eq ""} {
    set pad [[$pad_net getFirstOutput] getInst]
  }
  set pad_box [$pad getBBox]
  set pad_x [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
  set pad_y [um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
  lassign [legal_point $pad_x $pad_y] root_x root_y
  set created {}
  if {[llength $items] > 1} {
    lassign [group_centre $items] x y span
    set centre [new_buffer $::long_cell $x $y]
    hang $items [node_output $centre]
    lappend created $centre
    lassign [head_item $centre] target x y
  } else {
    lassign [lindex $items 0] target x y
    $target disconnect
  }
  set vertical [expr {abs($pad_y - $root_y) > abs($pad_x - $root_x)}]
  set first [expr {$vertical ? abs($y - $root_y) : abs($x - $root_x)}]
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set stages [expr {max(0, int(ceil($length / $::trunk_spacing)) - 1)}]
  set sink $target
  for {set index $stages} {$index >= 0} {incr index -1} {
    set distance [expr {$length * $index / ($stages + 1)}]
    if {$distance <= $first} {
      set fraction [expr {$first > 0 ? $distance / $first : 0}]
      set point [expr {$vertical ? [list $root_x [expr {$root_y + ($y - $root_y) * $fraction}]] \
        : [list [expr {$root_x + ($x - $root_x) * $fraction}] $root_y]}]
    } else {
      set fraction [expr {($distance - $first) / ($length - $first)}]
      set point [expr {$vertical ? [list [expr {$root_x + ($x - $root_x) * $fraction}] $y] \
        : [list $x [expr {$root_y + ($y - $root_y) * $fraction}]]}]
    }
    set buffer [new_buffer $::long_cell {*}$point]
    $sink disconnect
    $sink connect [node_output $buffer]
    lappend created $buffer
    set sink [$buffer findITerm A]
  }
  $sink connect $pad_net
  return $created
}

# TRIM
# Delay goes behind a gate or test mux whose whole subtree is early, where it
# toggles only while the gate is open, and ahead of a node only where no gate
# lies below it. Chains take the long delay cell for each whole long_delay
# and the short one for the rest.
set long_delay_cell sg13g2_dlygate4sd3_1
set long_delay 0.7
set short_delay_cell sg13g2_dlygate4sd1_1
set short_delay 0.25
set trim_count 0

proc chain_cells {delay} {
  set long [expr {int($delay / $::long_delay)}]
  set short [expr {round(($delay - $long * $::long_delay) / $::short_delay)}]
  return [concat [lrepeat $long $::long_delay_cell] [lrepeat $short $::short_delay_cell]]
}

# A chain that ends at a register or SRAM pin ends in a buffer, since the
# delay cells' output edge is too slow for a clock pin.
proc insert_chain {iterm delay} {
  set cells [chain_cells $delay]
  if {![is_tree_node [$iterm getInst]]} {
    lappend cells $::leaf_cell
  }
  lassign [[$iterm getInst] getLocation] x y
  foreach cell $cells {
    set name trim_[incr ::trim_count]
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list [sink_pin $iterm]] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  }
  return [llength $cells]
}

proc insert_chain_after {inst delay} {
  set cells [chain_cells $delay]
  lassign [$inst getLocation] x y
  foreach cell $cells {
    set name trim_[incr ::trim_count]
    set output [node_output $inst]
    set loads [lmap iterm [net_loads $output] {sink_pin $iterm}]
    insert_buffer -buffer_cell $cell -net [$output getName] -load_pins $loads \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  }
  return [llength $cells]
}

proc has_gate_below {net} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_node $inst] && ([is_gate_or_mux $inst] || [has_gate_below [node_output $inst]])} {
      return 1
    }
  }
  return 0
}

# Sinks are aimed no earlier than 0.6 of the window below the latest
# register, and a delay never takes a subtree's latest sink past it.
proc trim_early {net latest {offset 0.0}} {
  set inserted 0
  set least [expr {0.6 * $::short_delay}]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_node $inst]} {
      # An SRAM's own leaf is aimed by aim_sram_clock, in finer steps: the
      # trim's chains overshot two of them by up to 0.1 ns on the shutdown
      # tree's second placement.
      if {[sram_leaf [node_output $inst]]} {
        continue
      }
      lassign [sink_window [node_output $inst]] low high
      if {$low eq ""} {
        continue
      }
      set need [expr {$latest - 0.6 * $::window - $low - $offset}]
      set delay [expr {min($need, $latest - $high - $offset)}]
      set done 0.0
      if {$delay >= $least && ![is_master_gate $inst]} {
        if {[is_gate_or_mux $inst]} {
          incr inserted [insert_chain_after $inst $delay]
          set done $delay
        } elseif {![has_gate_below [node_output $inst]]} {
          incr inserted [insert_chain $iterm $delay]
          set done $delay
        }
      }
      if {$need - $done >= $least} {
        incr inserted [trim_early [node_output $inst] $latest [expr {$offset + $done}]]
      }
      continue
    }
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE"} {
      continue
    }
    set arrival [clock_arrival [sink_pin $iterm] $::balance_clock]
    if {$arrival eq ""} {
      continue
    }
    if {[$master isBlock]} {
      set arrival [expr {$arrival + $::macro_lead}]
    }
    set delay [expr {$latest - 0.6 * $::window - $arrival - $offset}]
    if {$delay >= $least} {
      incr inserted [insert_chain $iterm $delay]
    }
  }
  return $inserted
}
