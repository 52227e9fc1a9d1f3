# a level's parasitics as sign-off reads them, for flat timing and the hand-off: OpenROAD's extractor
# with the kit's rules on the final layout, nominal (scripts/scale_spef.py gives each corner's)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RULES)
write_spef $::env(FLOW_OUT)
