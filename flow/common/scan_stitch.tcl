source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/common/buffer_tree.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a register, through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# whether a register's clock passes a clock gate on its way from the port
proc gated_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      return 1
    }
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc unit_gated {unit} {
  foreach inst [lindex $unit 0] {
    if {[gated_clock $inst]} {
      return 1
    }
  }
  return 0
}

# the ungated unit nearest the chain's first or last unit takes its place at that end
proc ungated_end {units end} {
  set target [lindex $units $end]
  if {![unit_gated $target]} {
    return $units
  }
  set best -1
  set best_distance -1
  for {set index 1} {$index < [llength $units] - 1} {incr index} {
    set unit [lindex $units $index]
    if {[unit_gated $unit]} continue
    set distance [expr {abs([lindex $unit 1] - [lindex $target 1]) + abs([lindex $unit 2] - [lindex $target 2])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    return $units
  }
  set unit [lindex $units $best]
  set units [lreplace $units $best $best]
  if {$end eq "end"} {
    return [linsert $units end $unit]
  }
  return [linsert $units 0 $unit]
}

# nearest neighbour order from the unit closest to the start point
proc order_units {units start} {
  set ordered {}
  lassign $start x y
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set units [lreplace $units $best $best]
    set last [lindex [lindex $unit 0] end]
    lassign [location $last] x y
  }
  return $ordered
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# synchroniser stages stay together, first stage then second, so no chain ends on a first stage
set sync_first {}
set in [open $::env(FLOW_BUILD)/synth/syncs.txt]
foreach line [split [read $in] \n] {
  if {[llength $line] == 2} {
    dict set sync_first [lindex $line 0] [lindex $line 1]
  }
}
close $in

set flop_by_prefix {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
    regsub {\$[^.]*$} [$inst getName] {} prefix
    regsub -all {\\} $prefix {} prefix
    dict set flop_by_prefix $prefix $inst
  }
}

set units_by_clock {}
set paired {}
dict for {first second} $sync_first {
  if {![dict exists $flop_by_prefix $first] || ![dict exists $flop_by_prefix $second]} {
    error "scan stitch: synchroniser $first / $second has no scan flops"
  }
  set one [dict get $flop_by_prefix $first]
  set two [dict get $flop_by_prefix $second]
  lassign [location $one] x y
  dict lappend units_by_clock [clock_source $one] [list [list $one $two] $x $y]
  dict set paired [$one getName] 1
  dict set paired [$two getName] 1
}
foreach inst $flops {
  if {[dict exists $paired [$inst getName]]} continue
  lassign [location $inst] x y
  dict lappend units_by_clock [clock_source $inst] [list [list $inst] $x $y]
}

set report [open $::env(FLOW_BUILD)/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tflop"
dict for {clock units} $units_by_clock {
  if {![dict exists $scan_chains $clock]} {
    error "scan stitch: [llength $units] scan units on clock '$clock', which has no chains"
  }
  set chains [dict get $scan_chains $clock]
  set groups [bisect $units [llength $chains]]
  foreach chain $chains group $groups {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan stitch: no ports for chain $chain"
    }
    # a chain starts at its input pin, which the floorplan placed
    set start [list [[$in_port getBBox] xMin] [[$in_port getBBox] yMin]]
    set ordered [order_units $group $start]
    # both ends are port registers: behind a clock gate, a branch's own tree can clock them far
    # from the others, so where a level asks for it the chain starts and ends on ungated registers
    if {[info exists scan_ends_ungated] && $scan_ends_ungated} {
      set ordered [ungated_end [ungated_end $ordered end] 0]
      foreach end {0 end} {
        if {[unit_gated [lindex $ordered $end]]} {
          puts "scan stitch: chain $chain has no ungated register for its [expr {$end eq 0 ? "start" : "end"}]"
        }
      }
    }

    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $in_net
    }
    set previous $in_net
    set position 0
    foreach unit $ordered {
      foreach inst [lindex $unit 0] {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_net_[$inst getId]"]
        puts $report "$chain\t$clock\t$position\t[$inst getName]"
        incr position
      }
    }
    if {$position > $scan_max_length} {
      error "scan stitch: chain $chain holds $position flops, over $scan_max_length"
    }

    # the tie on the scan output gives way to the chain's last flop
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      if {[llength [$old getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr readers
          }
        }
        if {$readers == 0} {
          foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[llength [$driver getITerms]] > 0 && [string match *tie* [[$driver getMaster] getName]]} {
              odb::dbInst_destroy $driver
            }
          }
          odb::dbNet_destroy $old
        }
      }
    }
    $out_port connect $previous
    puts "scan stitch: chain $chain on $clock, $position flops"
  }
}
close $report

# scan_en as a tree of buffers by location
set scan_en [[$block findBTerm scan_en] getNet]
lassign [rebuild_tree $scan_en $scan_en_fanout $scan_en_buffer scan_en_buffer] loads buffers removed
puts "scan stitch: scan_en drives $loads pins through $buffers buffers, $removed placement buffers removed"
global_connect

source flow/common/save.tcl
