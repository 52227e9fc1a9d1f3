# an engineering change's placement and routing: cells as they stand before the change, then only
# the new, resized and moved cells legalised, and the wires of every net on them routed again

proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# after global_route -start_incremental and the edits; label names the change in the log
proc eco_place_and_route {before label} {
  set block [ord::get_db_block]
  # unchanged cells stay where they are while the new and resized ones are legalised
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of every net on a changed cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$label: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer {*}$::route_pin_access -verbose 1
  if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $::antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer {*}$::route_pin_access -verbose 1
  }
}
