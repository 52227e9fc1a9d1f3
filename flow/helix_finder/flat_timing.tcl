# the top and its four engines timed flat: each engine's own netlist and parasitics under its instance
set_thread_count $::env(FLOW_THREADS)
define_corners slow fast
foreach lib $::env(FLAT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLAT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design helix_finder

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# each corner's parasitics as sign-off reads them: maximum RC at the slow corner, minimum at the fast
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_$corner)
  foreach engine {u_eng0 u_eng1 u_eng2 u_eng3} {
    read_spef -corner $corner -path $engine $::env(FLAT_ENGINE_SPEF_$corner)
  }
}

set mode $::env(FLAT_MODE)
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]

# paths that cross an engine's edge, either way
set boundary [get_pins -quiet {u_eng*/hin_* u_eng*/seg_* u_eng*/cfg_* u_eng*/stat_* u_eng*/scan_*}]
if {![llength $boundary]} {
  puts "flat timing: no engine pins found"
  exit 1
}
report_checks -path_delay max -corner slow -through $boundary -group_path_count 3 -digits 3 > $::env(FLAT_OUT).boundary_setup.rpt
report_checks -path_delay min -corner fast -through $boundary -group_path_count 3 -digits 3 > $::env(FLAT_OUT).boundary_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $::env(FLAT_OUT).setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $::env(FLAT_OUT).hold.rpt
set boundary_setup none
set boundary_hold none
foreach path [find_timing_paths -path_delay max -corner slow -through $boundary] {
  set boundary_setup [format %.3f [get_property $path slack]]
}
foreach path [find_timing_paths -path_delay min -corner fast -through $boundary] {
  set boundary_hold [format %.3f [get_property $path slack]]
}
puts [format "flat timing %s: setup %.3f ns at slow, hold %.3f ns at fast; across the engine edge setup %s ns, hold %s ns" \
  $mode $setup $hold $boundary_setup $boundary_hold]
if {$setup < 0 || $hold < 0} {
  exit 1
}
