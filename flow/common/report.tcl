set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_OUT)

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

set out [open $reports.metrics w]
puts $out "die_width_um [format %.2f [expr {double([$die dx]) / $dbu}]]"
puts $out "die_height_um [format %.2f [expr {double([$die dy]) / $dbu}]]"
puts $out "core_width_um [format %.2f [expr {double([$core dx]) / $dbu}]]"
puts $out "core_height_um [format %.2f [expr {double([$core dy]) / $dbu}]]"
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.0f $cell_area]"
puts $out "macro_area_um2 [format %.0f $macro_area]"
puts $out "utilisation_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $out "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $out "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $out "hold_wns_ns [format %.3f [worst_slack -min]]"
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
  foreach corner {slow fast} {
    puts $out "setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]"
    puts $out "hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]"
  }
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt
report_design_area > $reports.area.rpt

# paths out of the memories, which have their own budget after clock-to-output
set memory_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == output"]
if {[llength $memory_outputs]} {
  report_checks -path_delay max -through $memory_outputs -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $reports.memory.rpt
}
