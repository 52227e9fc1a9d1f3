# a level's parasitics for the hand-off, extracted from its final layout by OpenROAD's extractor with
# the kit's rules (those that sign-off reads), at one corner in a session of its own; the kit gives
# one set of rules, so every corner's file comes from the same rules
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RULES)
write_spef $::env(FLOW_OUT)
