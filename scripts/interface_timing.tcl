# Worst slack of each chip interface in one mode at one corner, on the final
# database with that corner's extracted SPEF, for the board and tester tables
# of doc/integration.rst. scripts/interface_timing runs it once per mode and
# corner, since sign-off times one corner a session.
# Environment: INTERFACE_ODB, INTERFACE_SPEF, INTERFACE_MODE, INTERFACE_CORNER.
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set mode $::env(INTERFACE_MODE)
set corner $::env(INTERFACE_CORNER)
read_db $::env(INTERFACE_ODB)
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
set_rc
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef -corner $corner $::env(INTERFACE_SPEF)

# One line per group: mode corner check group slack. A group without a timed
# path prints "none", which the wrapper counts as a failure.
proc worst {check group args} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "interface $::mode $::corner $check $group none"
    return
  }
  puts [format "interface %s %s %s %s %.3f" $::mode $::corner $check $group \
    [get_property [lindex $paths 0] slack]]
}

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
if {$mode eq "func"} {
  worst $check pixel_inputs -from [get_ports {pix_data[*] pix_line_valid pix_frame_valid}]
  worst $check coded_outputs -to [get_ports {out_data[*] out_valid out_band_start}]
  worst $check ring_inputs -from [get_ports {ring_in ring_sel}]
  worst $check ring_output -to [get_ports ring_out]
} else {
  foreach group {pix_data pix_line_valid pix_frame_valid ring_sel ring_in scan_en scan_in rst_n} {
    set ports [get_ports [expr {$group in {pix_data scan_in} ? "$group\[*\]" : $group}]]
    worst hold $group -from $ports
  }
  worst setup all
}
