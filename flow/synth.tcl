yosys -import
package require json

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
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json [file normalize $::env(DESIGN_JSON)]
} else {
  set design_json $root_dir/design.json
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set io_lib $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macro_names {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set clock_period_ps 11360

# LIBRARIES
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $io_lib
foreach macro $macro_names {
  read_liberty -overwrite -setattr liberty_cell -lib $platform_dir/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel
set design_top [dict get $design top]
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top]
if {[dict exists $design inc]} {
  foreach dir [dict get $design inc] {
    lappend slang_args -I [file join $root_dir $dir]
  }
}
if {[info exists ::env(NUM_PREDICTORS)]} {
  lappend slang_args -G NUM_PREDICTORS=$::env(NUM_PREDICTORS)
}
foreach cell [lsort -unique [concat $macro_names [tee -q -s result.string select -list-mod =A:liberty_cell]]] {
  lappend slang_args --blackboxed-module $cell
}
foreach file [dict get $design files] {
  lappend slang_args [file join $root_dir $file]
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $design_top

# Scan inputs and the scan enable reach no logic until scan is stitched in
# layout, so every pad is kept.
setattr -set keep 1 t:sg13g2_IOPad*

# COARSE
# State machines keep their RTL encoding, so that every state register has a partner of the same
# name in the RTL comparison. Multipliers are left without Booth encoding, because that comparison
# cannot prove a Booth product equal to the RTL's and leaves the correction products to random runs.
synth -top $design_top -nofsm -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast

# SYNCHRONIZER MARKS
# The first stage of every synchronizer and both stages of the reset
# synchronizers stay out of the scan chains. The marks survive mapping and
# flattening, and scan.tcl reads the list written below.
select -set first_stages sync_2ff*/w:d %co1 sync_2ff*/t:\$_*DFF* %i
setattr -set fsc_no_scan 1 @first_stages
setattr -set fsc_no_scan 1 reset_sync*/t:\$_*DFF*

# CLOCK GATES
# Gates are inferred with SCE open and tied to test_mode further down, once
# the core is flat and its test_mode port is in the same module.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 3

# MAPPING
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_sdf*
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*} {
  lappend abc_dont_use -dont_use $cell
}
abc -script $abc_script -liberty $cell_lib {*}$abc_dont_use -constr $constraints -D $clock_period_ps

# ABC BUFFERS
# Buffers from abc are dropped here because placement repairs every net
# again from its real length.
set buffer_map $build_dir/abc_buffers.v
set channel [open $buffer_map w]
foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  puts $channel "(* techmap_celltype = \"$cell\" *) module remove_$cell (input A, output X); assign X = A; endmodule"
}
close $channel
techmap -map $buffer_map
opt_clean -purge
splitnets

# UNIT REPORTS
tee -q -o $report_dir/synth_stat_hier.txt stat -liberty $cell_lib -top $design_top

# FLATTEN
foreach module [tee -q -s result.string select -list-mod =*fsc_core*] {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten
set core_modules [tee -q -s result.string select -list-mod =*fsc_core*]
if {[llength $core_modules] != 1} {
  error "expected one core module, found: $core_modules"
}
set core_module [lindex $core_modules 0]

# SCAN TEST ENABLE
yosys cd $core_module
set inferred_gates [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:*clockgate* %i]] "\n"]
foreach gate $inferred_gates {
  connect -port [string range $gate [string length $core_module/] end] SCE test_mode
}
yosys cd ..
puts "clock gates inferred: [llength $inferred_gates]"

setattr -mod -unset keep_hierarchy $core_module
flatten
opt_clean -purge

# TIE CELLS
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# CHECKS
tee -q -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_lib

# CELL COUNTS
# Logic cells are counted as sign-off counts them: every mapped cell but
# buffers, tie cells, pads and macros.
proc count_cells {selection} {
  set answer [tee -q -s result.string select -count {*}$selection]
  return [lindex $answer 0]
}

set logic_types {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d t:sg13g2_dlygate* %d}
set flop_types {t:sg13g2_dfrbp* t:sg13g2_sdf* %u}
set units {
  u_pix_input u_correction u_band_buffer u_tile_coder u_ref_port u_bit_packer u_out_port
  u_reg_ring u_mem_bist u_tab* u_ref0 u_ref1 u_ref2 u_band0 u_band1 u_*_clk_mux u_*_rst_sync
  u_clock_sleep
}
set channel [open $report_dir/synth_units.txt w]
puts $channel [format "%-16s %8s %8s %8s" unit logic flops gates]
set counted 0
foreach unit $units {
  set cells "$design_top/n:*$unit.*"
  set logic [count_cells [concat $cells $logic_types %i]]
  set flops [count_cells [concat $cells $flop_types %i]]
  set gates [count_cells [concat $cells t:sg13g2_slgcp_1 %i]]
  puts $channel [format "%-16s %8d %8d %8d" $unit $logic $flops $gates]
  incr counted $logic
}
set logic_cells [count_cells [concat $design_top/* $logic_types %i]]
puts $channel [format "%-16s %8d" (core) [expr {$logic_cells - $counted}]]
puts $channel [format "%-16s %8d %8d %8d" total $logic_cells \
  [count_cells [concat $design_top/* $flop_types %i]] \
  [count_cells $design_top/t:sg13g2_slgcp_1]]
puts $channel [format "%-16s %8d" ties [count_cells $design_top/t:sg13g2_tie*]]
close $channel
puts "logic cells: $logic_cells"

# UNIT NAMES
# Mapped cells keep their unit in the name, so that placement queries and
# power reports can select a unit's logic and not only its registers.
foreach unit {
  u_pix_input u_correction u_tile_cost u_band_buffer u_tile_coder u_ref_port u_bit_packer u_out_port
  u_reg_ring u_mem_bist u_tab0 u_tab1 u_tab2 u_tab3 u_tab4 u_ref0 u_ref1 u_ref2 u_band0 u_band1
} {
  set prefix u_core.$unit
  if {$unit eq "u_tile_cost"} {
    set prefix u_core.u_band_buffer.$unit
  }
  yosys rename -enumerate -pattern "$prefix.cell_%" $design_top/c:*$unit.*
}

# NETLIST
set no_scan [split [string trim [tee -q -s result.string select -list $design_top/a:fsc_no_scan]] "\n"]
set channel [open $build_dir/1_synth.no_scan w]
foreach cell $no_scan {
  puts $channel [string range $cell [string length $design_top/] end]
}
close $channel
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
