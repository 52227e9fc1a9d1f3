set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/eco_settings.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
source flow/common/eco_route.tcl

# loads over their limit once scaled to the capacitance that sign-off's slow corner reads, from the
# worst rows of the capacitance check
proc scaled_cap_violations {scale} {
  set text [sta::with_output_to_variable report [list report_check_types -max_capacitance -max_count 2000 -digits 4]]
  set count 0
  set rows 0
  foreach line [split $report "\n"] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line - limit load]} {
      incr rows
      if {$load * $scale > $limit} {
        incr count
      }
    }
  }
  if {$rows == 0} {
    error "eco: no rows read from the capacitance check"
  }
  return $count
}

# timing and limits of the routed database on extracted wires
proc extracted_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  constraints_on_parasitics $::env(FLOW_SDC) {extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules}
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  if {[info exists ::eco_cap_scale]} {
    set cap [scaled_cap_violations $::eco_cap_scale]
  }
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $setup $hold $slew $cap]
  list $setup $hold [expr {$slew + $cap}]
}

# signal nets longer than the level's bound, whose slew sign-off's extraction put at twice the flow's
proc long_nets {} {
  if {![info exists ::eco_max_wire_length]} {
    return 0
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[[$net getWire] getLength] > $::eco_max_wire_length * [[ord::get_db_block] getDbUnitsPerMicron]} {
      incr count
    }
  }
  puts "eco: $count signal nets longer than $::eco_max_wire_length um"
  return $count
}

lassign [extracted_timing] setup hold electrical
set long [long_nets]
set rounds 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical > 0 || $long > 0) && $rounds < $eco_rounds} {
  incr rounds

  set before [eco_snapshot]

  global_route -start_incremental
  set design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
  if {[info exists eco_max_wire_length]} {
    lappend design_args -max_wire_length $eco_max_wire_length
  }
  repair_design {*}$design_args
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  eco_place_and_route $before "eco round $rounds"
  lassign [extracted_timing] setup hold electrical
  set long [long_nets]
}
puts "eco: $rounds rounds"
source flow/common/save.tcl

source flow/common/routed_report.tcl
