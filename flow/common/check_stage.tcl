# holds a stage's database to the constraints, the macros and the supplies; exits non-zero on a fault
source flow/common/libraries.tcl
read_db $::env(FLOW_IN)

set faults {}

# constraints that match nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename original_$query $query
}
foreach item $unmatched {
  lappend faults "constraint matches nothing: $item"
}
source $::env(FLOW_PLATFORM)/setRC.tcl

# unconstrained endpoints and other gaps in the constraints
estimate_parasitics -placement
set text [sta::with_output_to_variable report [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]]
if {[string trim $report] ne ""} {
  lappend faults "timing setup:\n$report"
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on a supply net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
    }
  }
}
# the grid itself is judged where no cell stands off the rows, before placement or after legalisation
if {$::env(FLOW_CHECK_GRID)} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "grid of $net: $message"
    }
  }
}

foreach fault $faults {
  puts "check: $fault"
}
puts "check: [llength $faults] faults in $::env(FLOW_IN)"
if {[llength $faults]} {
  exit 1
}
