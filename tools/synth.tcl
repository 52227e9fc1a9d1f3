# gatesyn script; settings come from the environment that tools.mk gives
set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
file mkdir $out

set_thread_count $::env(SYN_THREADS)

# libraries, the macros' Liberty last
foreach lib $::env(SYN_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYN_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYN_DONT_USE)

# sources
set blackboxes [expr {[info exists ::env(SYN_BLACKBOX)] ? $::env(SYN_BLACKBOX) : {}}]
set options [list -top $top]
foreach module $blackboxes {
  lappend options -blackbox $module
}
foreach folder $::env(SYN_INCLUDE) {
  lappend options -include $folder
}
read_rtl {*}$options {*}$::env(SYN_RTL)

# units stay apart by name for the counts, but logic is optimised across them
set_keep_hierarchy -all -across

# registers as written, same polarity, for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

synthesize -effort $::env(SYN_EFFORT) -stages $out/stages

write_netlist -flat -paths $out/synth.v
write_netlist $out/synth_hier.v
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
