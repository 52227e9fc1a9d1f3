# each SRAM's clock pin climbs the tree until it leads the registers on its pins by
# sram_clock_lead, never by more than sram_clock_lead_max, and where no clock net passes the fanout limit
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# clock pins of the registers that drive the macro's inputs or capture its outputs
proc neighbour_clock_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL}} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "A_CLK"} continue
    if {[$iterm isInputSignal]} {
      for {set depth 0} {$depth < 6} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
          dict set pins "[$inst getName]/CLK" 1
          break
        }
        if {![is_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
      }
    } else {
      set pending [list $net 0]
      while {[llength $pending]} {
        lassign $pending next depth
        set pending [lrange $pending 2 end]
        foreach load [$next getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[$inst findITerm CLK] ne "NULL"} {
            dict set pins "[$inst getName]/CLK" 1
          } elseif {$depth < 4} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet] [expr {$depth + 1}]
              }
            }
          }
        }
      }
    }
  }
  dict keys $pins
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

estimate_parasitics -placement
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
    lappend memories $inst
  }
}
foreach macro $memories {
  set name [$macro getName]
  set registers [neighbour_clock_pins $macro]
  set arrivals [lmap pin $registers {arrival $pin}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set clock_pin [$macro findITerm A_CLK]
  while {$earliest - [arrival $name/A_CLK] < $sram_clock_lead} {
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    set alone [expr {[sink_count $net] == 1}]
    if {!$alone && [sink_count $upper] >= $cts_cluster_size} break
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    if {$latest - [arrival $name/A_CLK] > $sram_clock_lead_max} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    if {$alone} {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  set clock [arrival $name/A_CLK]
  puts [format "sram clock: %s at %.3f ns, %d registers at %.3f to %.3f ns, lead %.3f to %.3f ns" \
    $name $clock [llength $registers] $earliest $latest [expr {$earliest - $clock}] [expr {$latest - $clock}]]
}
