# Core utilization counts standard cells and macros over the core area, as
# report_design_area does, with fill cells left out.
set target 53.0
set tolerance 1.0

read_db $::env(UTILIZATION_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0} {
  puts "utilization: FAIL no core area in [file tail $::env(UTILIZATION_ODB)]"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.0f um2, macros %.0f um2, %d cells %.0f um2" $core_area $macro_area $cells $cell_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s %.1f%% of the core on %s (target %.0f%% within %.1f point)" \
  $verdict $utilization [file tail $::env(UTILIZATION_ODB)] $target $tolerance]
