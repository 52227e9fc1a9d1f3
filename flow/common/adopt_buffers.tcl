# buffers and inverters whose loads all lie in one fenced group join that group, so that
# legalisation keeps repair's buffers beside the cells they drive
foreach group [[ord::get_db_block] getGroups] {
  set members {}
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} continue
          set driver [$source getInst]
          if {[dict exists $members $driver] || [$driver getGroup] ne "NULL"} continue
          if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
          set inside 1
          foreach load [[$source getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
          if {$inside} {
            $group addInst $driver
            dict set members $driver 1
            incr adopted
            set changed 1
          }
        }
      }
    }
  }

  # tie cells whose loads are all macro pins at the fence's edge join it too: left outside an
  # exclusive fence, the SRAMs' mask ties were legalised over 500 um from their pins
  set reach [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes [[$group getRegion] getBoundaries]
  set ties 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set near 0
    set far 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        set inside 0
        if {[[$load getInst] isBlock]} {
          foreach box $boxes {
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
              set inside 1
            }
          }
        }
        if {$inside} {
          incr near
        } else {
          incr far
        }
      }
    }
    if {$near > 0 && $far == 0} {
      $group addInst $inst
      incr ties
    }
  }
  puts "groups: [$group getName] holds [llength [$group getInsts]] cells, $adopted buffers and $ties tie cells adopted"
}
