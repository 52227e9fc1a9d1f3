# block views without the input drivers, so the top counts its own
set ::abstract_views 1
source flow/common/open.tcl

estimate_parasitics -placement
if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef $::env(FLOW_OUT).lef
}
write_timing_model -library_name $::env(FLOW_LEVEL)_$::env(FLOW_CORNER) $::env(FLOW_OUT)_$::env(FLOW_CORNER).lib
