set ::clock_tree_built 1
source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/metal_eco.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
constraints_on_parasitics $::env(FLOW_SDC) {extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules}
puts [format "metal eco: before, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slack {iterm kind} {
  set value [get_property [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]] slack_$kind]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

# spares of the repeater's kind, nearest the core's middle first
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $eco_repeater} continue
  lassign [centre $inst] x y
  lappend spares [list $inst [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]]
}
if {![llength $spares]} {
  error "metal eco: no spare $eco_repeater"
}
set spares [lsort -integer -index 1 $spares]

# the first net near a spare whose loads have slack to give: every pin within reach of the spare,
# a standard cell's output as driver, and at least two loads
set reach [expr {round($eco_reach * $dbu)}]
set chosen {}
foreach entry $spares {
  set spare [lindex $entry 0]
  lassign [centre $spare] sx sy
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[string match spare_* [$net getName]] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    set near 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
        set near 0
        break
      }
      lassign [centre $inst] x y
      if {abs($x - $sx) + abs($y - $sy) > $reach} {
        set near 0
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm [expr {abs($x - $sx) + abs($y - $sy)}]]
      }
    }
    if {!$near || $driver eq "" || [llength $loads] < 2} continue
    if {[[[$driver getInst] getMaster] isSequential] && [[$driver getMTerm] getName] ne "Q"} continue
    if {[slack $driver max] < $eco_setup_floor} continue
    set low_hold 0
    foreach load $loads {
      if {[slack [lindex $load 0] min] < $eco_hold_floor} {
        set low_hold 1
      }
    }
    if {$low_hold} continue
    set chosen [list $spare $net $driver [lsort -integer -index 1 $loads]]
    break
  }
  if {[llength $chosen]} break
}
if {![llength $chosen]} {
  error "metal eco: no net within $eco_reach um of a spare $eco_repeater with the slack asked for"
}
lassign $chosen spare net driver loads

# the loads nearer the spare than the driver move behind it, at least the nearest one
lassign [centre [$driver getInst]] dx dy
set moved {}
foreach load $loads {
  lassign $load iterm distance
  lassign [centre [$iterm getInst]] x y
  if {$distance < abs($x - $dx) + abs($y - $dy) || ![llength $moved]} {
    lappend moved $iterm
  }
}
if {[llength $moved] == [llength $loads]} {
  set moved [lrange $moved 0 end-1]
}

global_route -start_incremental

# the spare's input leaves its tie for the net, and its output takes the moved loads
set input ""
set output ""
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    set input $iterm
  } elseif {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
# dont_touch comes off for the edit and goes back on, so that no later repair sizes the spare,
# which would change the base layers
set tie [$input getNet]
$tie setDoNotTouch 0
$spare setDoNotTouch 0
$input disconnect
$input connect $net
set repeated [odb::dbNet_create $block eco_repeater_net]
$output connect $repeated
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $repeated
}
puts "metal eco: [$spare getName] repeats [$net getName] from [pin_name $driver] to [llength $moved] of its [llength $loads] loads: [lmap iterm $moved {pin_name $iterm}]"

# only the touched nets are routed again
set touched [list $net $repeated $tie]
foreach touched_net $touched {
  set wire [$touched_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
$tie setDoNotTouch 1
$spare setDoNotTouch 1
puts "metal eco: nets routed again: [lmap touched_net $touched {$touched_net getName}]"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT).drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer {*}$route_pin_access -verbose 1
set antennas [check_antennas]
if {$antennas > 0} {
  error "metal eco: $antennas nets break the antenna rules, and a metal-only change can add no diode"
}
puts "metal eco: [expr {[clock seconds] - $start}] s from the routed database to the rerouted one"

source flow/common/save.tcl
write_verilog $::env(FLOW_OUT).v
source flow/common/routed_report.tcl
puts [format "metal eco: after, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
