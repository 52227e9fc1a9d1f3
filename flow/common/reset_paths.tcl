# buffers, inverters and bypass multiplexers from the reset ports to the reset pins; functional
# repair sees ample slack on them and rebuilds or shrinks them, though test mode times them closely
proc keep_reset_paths {ports keep} {
  set count 0
  foreach port $ports {
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf_|inv_|dlygate|mux2_)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch $keep
        incr count
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $count
}
