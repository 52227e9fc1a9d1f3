source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
set_routing_layers -signal $signal_layers

# the hold rows of the channels open to legalisation now, for the delay cells at the SRAM inputs
if {$hold_rows} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setSoft
  }
}

source flow/common/port_buffers.tcl
detailed_placement

set cts_args [list -sink_clustering_size $cts_cluster_size]
flow_hook clock_tree_args
clock_tree_synthesis {*}$cts_args
source flow/common/sram_clock.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
source flow/common/sram_clock.tcl
report_clock_latency
source flow/common/report.tcl
source flow/common/save.tcl
