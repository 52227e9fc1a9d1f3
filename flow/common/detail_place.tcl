source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set_routing_layers -signal $signal_layers

# the synchronised resets as trees by location, in place of placement's buffer chains
source flow/common/buffer_tree.tcl
set block [ord::get_db_block]
set reset_loads {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict incr reset_loads [tree_root $pin]
  }
}
dict for {root count} $reset_loads {
  if {$count < $reset_tree_least} continue
  lassign [rebuild_tree $root $reset_tree_fanout $reset_tree_buffer reset_buffer] loads buffers removed
  puts "reset tree: [$root getName] drives $loads pins through $buffers buffers, $removed placement buffers removed"
}
global_connect

estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/common/adopt_buffers.tcl
detailed_placement
check_placement

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl
