# block views without the input drivers, so the top counts its own
set ::abstract_views 1
set ::clock_tree_built 1
source flow/common/open.tcl

# extracted wires on a routed database, estimates on a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef $::env(FLOW_OUT).lef
}
write_timing_model -library_name $::env(FLOW_LEVEL)_$::env(FLOW_CORNER) $::env(FLOW_OUT)_$::env(FLOW_CORNER).lib
