source [file join [file dirname [file normalize [info script]]] kit.tcl]

set design $::env(POWER_DESIGN)
set parasitics $::env(POWER_PARASITICS)
set output_dir $::env(POWER_OUT)
set scope power_trace/tb/dut

read_kit 1
read_design $design
read_sdc [file join $::env(POWER_ROOT) constraints func.sdc]

# PARASITICS
switch -glob -- $parasitics {
  *.spef {
    read_spef $parasitics
  }
  placement {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  none {
  }
  default {
    error "unknown parasitics $parasitics"
  }
}

# RUNS
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
puts "srams: [llength $srams]"
foreach {run saif} $::env(POWER_RUNS) {
  read_saif -scope $scope $saif
  report_activity_annotation > $output_dir/$run.annotation.txt
  report_power -format json -digits 8 > $output_dir/$run.power.json
  report_power -instances $srams -format json -digits 8 > $output_dir/$run.sram.json
  puts "power: $run done"
}

# IR DROP IN BIST MODE
# The grid is solved with the BIST run's activity, for the record only.
if {[info exists ::env(POWER_IR_SAIF)] && $::env(POWER_IR_SAIF) ne ""} {
  read_saif -scope $scope $::env(POWER_IR_SAIF)
  report_activity_annotation > $output_dir/bist.annotation.txt
  report_power -format json -digits 8 > $output_dir/bist.power.json
  foreach net {VDD VSS} {
    puts "ir: $net"
    analyze_power_grid -net $net -voltage_file $output_dir/bist.$net.voltage.csv
  }
}
puts "power_report: done"
