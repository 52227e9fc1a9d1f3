# a level's timing model at one corner, in a session of its own so that it carries only this corner's
# delays, and at the slow corner its abstract; the model is written from the level's stand-alone
# hand-off constraints (FLOW_SDC) without their input drivers, so that the chip counts its own
# driver into each arc
source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name $::env(FLOW_LEVEL)_$::env(FLOW_CORNER) $::env(FLOW_OUT)_$::env(FLOW_CORNER).lib
if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef $::env(FLOW_OUT).lef
}
