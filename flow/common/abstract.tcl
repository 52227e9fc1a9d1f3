# block views without the input drivers, so the top counts its own
set ::abstract_views 1
set ::clock_tree_built 1
source flow/common/open.tcl

# a routed database is timed on the corner's sign-off-grade parasitics (FLOW_SPEF, from the kit's
# extraction rules and the corner's scale, as the hand-off views are); a placed one on estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(FLOW_SPEF)] || $::env(FLOW_SPEF) eq ""} {
    error "abstract: a routed database needs the corner's parasitics in FLOW_SPEF"
  }
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef $::env(FLOW_OUT).lef
}
write_timing_model -library_name $::env(FLOW_LEVEL)_$::env(FLOW_CORNER) $::env(FLOW_OUT)_$::env(FLOW_CORNER).lib
