source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers

# the hold rows of the channels open to legalisation now, for the delay cells at the SRAM inputs
if {$hold_rows} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
  }
}

# the kept reset paths give way to the port buffers for a moment
if {[info exists kept_reset_ports]} {
  source flow/common/reset_paths.tcl
  keep_reset_paths $kept_reset_ports 0
}
source flow/common/port_buffers.tcl
if {[info exists kept_reset_ports]} {
  keep_reset_paths $kept_reset_ports 1
}
detailed_placement

set cts_args [list -sink_clustering_size $cts_cluster_size]
if {[info exists cts_buffers]} {
  lappend cts_args -buf_list $cts_buffers
}
flow_hook clock_tree_args
clock_tree_synthesis {*}$cts_args
source flow/common/sram_clock.tcl

# the fanout limit binds clock nets too, and the tree can leave a root over it: that net's loads
# then get buffers by location, one for each group, so that every load keeps the same depth
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  set groups [expr {([llength $loads] + $cts_cluster_size - 1) / $cts_cluster_size}]
  if {$groups > $cts_cluster_size} {
    error "clock tree: [$net getName] drives [llength $loads] pins, too many for one level of buffers"
  }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap load $group {string map {[ \\[ ] \\]} [lindex $load 0]}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell $cts_fanout_buffer -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clock_fanout_buffer -net_name clock_fanout_net
  }
  puts "clock tree: [$net getName] drove [llength $loads] pins, now $groups buffers"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

repair_parasitics
constraints_on_parasitics $::env(FLOW_SDC) repair_parasitics
repair_routes start
if {[info exists cts_driver_slew]} {
  source flow/common/clock_drivers.tcl
  size_clock_drivers $cts_driver_slew
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
repair_routes end

source flow/common/sram_clock.tcl
repair_parasitics
constraints_on_parasitics $::env(FLOW_SDC) repair_parasitics
report_clock_latency
source flow/common/report.tcl
source flow/common/save.tcl
