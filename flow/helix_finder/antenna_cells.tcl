# the engines' views carry no antenna figures, so a diode stands beside each engine input
# and beside each gate that an engine output drives
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "engine_diode_[incr ::diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach engine [$block getInsts] {
  if {[[$engine getMaster] getName] ne $engine_master} continue
  foreach iterm [$engine getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $engine} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna cells: $diodes beside the engines' pins and the gates they drive"
global_connect
detailed_placement
check_placement
