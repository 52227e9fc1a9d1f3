# engineering change on the routed database for scan shift: the functional rounds buffer long nets
# with cells sized for functional mode, where the test-mode reset paths are not timed, so here the
# shift constraints are read and the setup of those paths repaired by sizing their cells up
set ::clock_tree_built 1
source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
source flow/common/timing_setup.tcl
read_sdc $::env(FLOW_SHIFT_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/eco_settings.tcl
set_routing_layers -signal $signal_layers
source flow/common/eco_route.tcl

proc shift_setup {} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  constraints_on_parasitics $::env(FLOW_SHIFT_SDC) {extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules}
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco shift: setup %.3f ns" $setup]
  return $setup
}

set setup [shift_setup]
if {[info exists eco_shift_setup_margin] && $setup < $eco_shift_setup_margin} {
  if {[info exists kept_reset_ports]} {
    source flow/common/reset_paths.tcl
    keep_reset_paths $kept_reset_ports 0
  }
  set before [eco_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_shift_setup_margin -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_pin_swap -skip_gate_cloning
  eco_place_and_route $before "eco shift"
  if {[info exists kept_reset_ports]} {
    keep_reset_paths $kept_reset_ports 1
  }
  set setup [shift_setup]
}

source flow/common/save.tcl

# the stage ends only on a clean, timed layout
if {$setup < 0} {
  error "eco shift: setup [format %.3f $setup] ns after the change"
}
set violations [detailed_route -check_only -verbose 0]
if {$violations > 0} {
  error "eco shift: $violations router violations"
}
