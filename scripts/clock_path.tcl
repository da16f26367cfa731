source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow clock_balance.tcl]

# Clock path from each named sink pin back to the pad, one driver a line,
# with the slow-corner arrival at the driver's output, the fanout of the net
# it drives and its place. CLOCK_ODB names the database, CLOCK_SPEF its
# extracted slow-corner SPEF, and CLOCK_PINS the pins (instance/pin).
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_PINS} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 2
  }
}
read_db $::env(CLOCK_ODB)
read_timing_libraries
read_constraints func
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner slow $::env(CLOCK_SPEF)
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc arrival_text {pin} {
  set arrival [clock_arrival $pin core_clk]
  if {$arrival eq ""} {
    return "-"
  }
  return [format %.3f $arrival]
}

foreach pin_name $::env(CLOCK_PINS) {
  lassign [split $pin_name /] inst_name mterm_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
    puts "FAIL no pin $pin_name"
    exit 2
  }
  set iterm [$inst findITerm $mterm_name]
  puts "$pin_name  arrival [arrival_text [sink_pin $iterm]]"
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    lassign [$driver getAvgXY] found x y
    puts [format "  %-40s %-22s %7s  fanout %d  at (%.0f, %.0f)" [$driver_inst getName] \
      [[$driver_inst getMaster] getName] [arrival_text [sink_pin $driver]] \
      [expr {[llength [$net getITerms]] - 1}] [um $x] [um $y]]
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      set input [$driver_inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
