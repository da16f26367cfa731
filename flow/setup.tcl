# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir $root_dir/build/flow
}
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design_top fsc_chip

# Runs repeat exactly at a fixed thread count. Trial runs beside a build may
# set FLOW_THREADS lower.
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 8
}

# TECHNOLOGY
set site_name CoreSite
set io_site_name sg13g2_ioSite
set min_route_layer Metal2
set max_route_layer Metal5
set macro_names {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set tie_hi_cell sg13g2_tiehi
set tie_lo_cell sg13g2_tielo
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach macro $macro_names {
  lappend lef_files $platform_dir/lef/$macro.lef
}

# CORNERS
set corners {slow typ fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, far below any
# load, and repair_design stops on it (RSZ-0169). The flow reads run-time
# copies that carry 0.064 pF, the top of the pins' delay tables. Their fast
# view is at -55 C, the nearest to the cells' -40 C.
set macro_lib_dir $build_dir/lib
file mkdir $macro_lib_dir
foreach macro $macro_names {
  foreach {corner suffix} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    set source $platform_dir/lib/${macro}_$suffix.lib
    set view $macro_lib_dir/${macro}_$suffix.lib
    if {![file exists $view] || [file mtime $source] > [file mtime $view]} {
      set channel [open $source]
      set text [read $channel]
      close $channel
      set channel [open $view.tmp w]
      puts -nonewline $channel [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
      close $channel
      file rename -force $view.tmp $view
    }
    lappend corner_libs($corner) $view
  }
}

# MARGINS
set derate_early 0.95
set derate_late 1.05

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef $::lef_files {
    read_lef $lef
  }
}

proc read_timing_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_rc {} {
  source $::platform_dir/setRC.tcl
}

proc set_derates {} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind $::derate_early
    set_timing_derate -late $kind $::derate_late
  }
}

proc set_dont_use_cells {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

proc read_netlist {netlist} {
  read_physical_libraries
  read_timing_libraries
  read_verilog $netlist
  link_design $::design_top
  set_dont_use_cells
}

proc load_checkpoint {stage} {
  read_db $::build_dir/$stage.odb
  read_timing_libraries
  set_rc
  set_dont_use_cells
}

proc save_checkpoint {stage} {
  write_db $::build_dir/$stage.odb
}

proc read_constraints {{mode func}} {
  read_sdc $::root_dir/constraints/$mode.sdc
  set_derates
}
