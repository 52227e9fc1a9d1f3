source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# a reset synchroniser stands under its pin where a level asks for it, since in test mode the pin
# drives every register through the synchroniser's bypass within one period
if {[info exists reset_syncs_under_pins]} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {port pattern} $reset_syncs_under_pins {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {[$core yMax] - $row_height}]
      incr moved
    }
    if {$moved == 0} {
      error "reset synchroniser: nothing matches $pattern"
    }
    puts "reset synchroniser: $moved cells of $pattern under $port"
  }
}

# the synchronised resets as trees by location, in place of placement's buffer chains
source flow/common/buffer_tree.tcl
set reset_loads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict incr reset_loads [tree_root $pin]
  }
}
dict for {root count} $reset_loads {
  if {$count < $reset_tree_least} continue
  set source {}
  if {[info exists reset_tree_from_driver] && $reset_tree_from_driver} {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [location [$iterm getInst]]
      }
    }
  }
  lassign [rebuild_tree $root $reset_tree_fanout $reset_tree_buffer reset_buffer $source] loads buffers removed
  puts "reset tree: [$root getName] drives $loads pins through $buffers buffers, $removed placement buffers removed"
}
global_connect

estimate_parasitics -placement
repair_design
if {[info exists kept_reset_ports]} {
  source flow/common/reset_paths.tcl
  puts "reset paths: [keep_reset_paths $kept_reset_ports 1] cells kept from functional repair"
}
repair_timing -setup
source flow/common/adopt_buffers.tcl
detailed_placement
check_placement

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl
