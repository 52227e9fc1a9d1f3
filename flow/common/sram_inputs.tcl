# SRAM inputs whose driver stands far off get a buffer beside their pins, which legalisation puts
# in the channel's free row: wires along a channel are slow at sign-off where estimates call them fast
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
set seen {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [$macro findITerm A_CLK] eq "NULL"} continue
  set clock_net [[$macro findITerm A_CLK] getNet]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || $net eq $clock_net} continue
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set driver ""
    set pins {}
    set xs {}
    set ys {}
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver $member
      } elseif {[[[$member getInst] getMaster] isBlock]} {
        lappend pins [string map {[ \\[ ] \\]} "[[$member getInst] getName]/[[$member getMTerm] getName]"]
        lassign [$member getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) < $sram_input_reach * $dbu} continue

    insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_input_buffer -net_name sram_input_net
    incr added
  }
}
puts "sram inputs: $added buffers beside the pins"
