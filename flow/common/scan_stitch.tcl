source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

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

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# splits units into count groups of nearly equal size, cutting across the longer side each time
proc bisect {units count} {
  if {$count <= 1} {
    return [list $units]
  }
  set xs [lmap unit $units {lindex $unit 1}]
  set ys [lmap unit $units {lindex $unit 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $units]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [bisect [lrange $sorted $cut end] [expr {$count - $first_count}]]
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
    set start [[$in_port getBBox] xMin]
    set ordered [order_units $group [list $start [[$in_port getBBox] yMin]]]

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
proc buffer_tree {net loads level} {
  global scan_en_fanout scan_en_buffer
  if {[llength $loads] <= $scan_en_fanout} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return
  }
  # groups as full as the fanout allows, so the tree has the fewest buffers
  set size 1
  while {$size * $scan_en_fanout < [llength $loads]} {
    set size [expr {$size * $scan_en_fanout}]
  }
  set count [expr {int(ceil(double([llength $loads]) / $size))}]
  set groups [bisect [lmap iterm $loads {
    lassign [location [$iterm getInst]] x y
    list $iterm $x $y
  }] $count]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_en_buffer]
  foreach group $groups {
    if {![llength $group]} continue
    set xs [lmap unit $group {lindex $unit 1}]
    set ys [lmap unit $group {lindex $unit 2}]
    set count [llength $group]
    set name "scan_en_buffer_${level}_[incr ::scan_en_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / $count)}] [expr {int([tcl::mathop::+ {*}$ys] / $count)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $branch
    buffer_tree $branch [lmap unit $group {lindex $unit 0}] [expr {$level + 1}]
  }
}
set scan_en_buffers 0
set scan_en [[$block findBTerm scan_en] getNet]

# buffers and inverter pairs that placement put on scan_en give way, and their loads join the new tree
set loads {}
set pending [list $scan_en 0]
set old_buffers {}
while {[llength $pending]} {
  lassign $pending net inverted
  set pending [lrange $pending 2 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pending [[$inst findITerm X] getNet] $inverted
      lappend old_buffers $inst
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      lappend old_buffers $inst
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] reads scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $scan_en} {
    odb::dbNet_destroy $net
  }
}
buffer_tree $scan_en $loads 0
puts "scan stitch: scan_en drives [llength $loads] pins through $scan_en_buffers buffers, [llength $old_buffers] placement buffers removed"
global_connect

source flow/common/save.tcl
