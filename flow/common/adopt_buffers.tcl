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
  puts "groups: [$group getName] holds [dict size $members] cells, $adopted buffers adopted"
}
