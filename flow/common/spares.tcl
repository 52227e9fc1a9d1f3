source flow/common/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# area
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] area_x0 area_y0 area_x1 area_y1
if {[lindex $spare_area 0] eq "above"} {
  set master [lindex $spare_area 1]
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set halo [$inst getHalo]
    set top [[$inst getBBox] yMax]
    if {$halo ne "NULL"} {
      set top [expr {$top + [$halo yMax]}]
    }
    set area_y0 [expr {max($area_y0, $top)}]
    incr found
  }
  if {!$found} {
    error "spares: no instance of $master to stand above"
  }
} elseif {$spare_area ne "core"} {
  error "spares: area $spare_area is neither core nor above a master"
}

# clusters: two rows, the flops and their tie below, the gates and theirs above
set masters {}
set lower {}
set upper {}
set flop_kind ""
foreach {name count} $spare_kinds {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  dict set masters $name $master
  for {set index 0} {$index < $count} {incr index} {
    if {[$master isSequential]} {
      lappend lower [list $name $index]
      set flop_kind $name
    } else {
      lappend upper [list $name $index]
    }
  }
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
    set tie_output [$mterm getName]
  }
}

# inputs to tie: every signal input but a flop's clock
proc tied_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[$master isSequential] && [$mterm getName] eq "CLK"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

# a tie before each run of cells whose tied inputs reach the fanout limit
proc with_ties {cells} {
  set row {}
  set group {}
  set pins 0
  foreach cell $cells {
    set count [llength [tied_inputs [dict get $::masters [lindex $cell 0]]]]
    if {$pins + $count > $::spare_tie_fanout} {
      lappend row [list tie $group]
      set group {}
      set pins 0
    }
    lappend group $cell
    incr pins $count
  }
  lappend row [list tie $group]
  set placed {}
  foreach entry $row {
    lassign $entry - group
    lappend placed [list $::spare_tie tie]
    foreach cell $group {
      lappend placed $cell
    }
  }
  return $placed
}
set lower [with_ties $lower]
set upper [with_ties $upper]

proc row_width {cells} {
  set width 0
  foreach cell $cells {
    set master [expr {[lindex $cell 1] eq "tie" ? $::tie_master : [dict get $::masters [lindex $cell 0]]}]
    incr width [$master getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width $lower], [row_width $upper])}]

# rows by height, and what already stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# macros with a clearance, which keeps the rows beside their pins for the pins' buffers and hold cells
set clearance [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_holds {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment from to row
    if {$x0 >= $from && $x1 <= $to} {
      return $row
    }
  }
  return ""
}

proc clear {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# the free pair of rows nearest a point, searched out to a distance
proc nearest_spot {x y reach} {
  set best {}
  set best_distance -1
  set width $::cluster_width
  set bottoms {}
  foreach bottom [dict keys $::rows] {
    if {[dict exists $::rows [expr {$bottom + $::row_height}]]} {
      lappend bottoms [list $bottom [expr {abs($bottom + $::row_height - $y)}]]
    }
  }
  foreach entry [lsort -integer -index 1 $bottoms] {
    lassign $entry bottom dy
    if {$dy > $reach || ($best_distance >= 0 && $dy >= $best_distance)} break
    set top [expr {$bottom + $::row_height}]
    foreach segment [dict get $::rows $bottom] {
      lassign $segment from to row
      set origin [lindex [$row getOrigin] 0]
      set start [expr {$origin + (($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
      for {set step 0} {$dy + $step * $::site_width <= $reach} {incr step} {
        if {$best_distance >= 0 && $dy + $step * $::site_width >= $best_distance} break
        foreach x0 [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
          set x1 [expr {$x0 + $width}]
          if {$x0 < $from || $x1 > $to} continue
          if {[row_holds $top $x0 $x1] eq ""} continue
          if {![clear $x0 $bottom $x1 [expr {$top + $::row_height}]]} continue
          set distance [expr {$dy + abs($x0 + $width / 2 - $x)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $x0 $bottom]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# grid no coarser than the plan's pitch
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(($area_x1 - $area_x0) / double($pitch_x * $dbu)))}]
set lines [expr {int(ceil(($area_y1 - $area_y0) / double($pitch_y * $dbu)))}]
set step_x [expr {($area_x1 - $area_x0) / double($columns)}]
set step_y [expr {($area_y1 - $area_y0) / double($lines)}]
set reach [expr {round(max($step_x, $step_y))}]
puts [format "spares: %d x %d grid of %.1f x %.1f um over %.1f x %.1f um, clusters %.2f um wide" $columns $lines \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {($area_x1 - $area_x0) / double($dbu)}] \
  [expr {($area_y1 - $area_y0) / double($dbu)}] [expr {$cluster_width / double($dbu)}]]

set clock [$block findBTerm $spare_clock]
if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
  error "spares: no net on the clock port $spare_clock"
}
set clock_net [$clock getNet]

# one row of a cluster; ties are numbered across the cluster
proc place_row {prefix cells x y orient ties} {
  set tie_net ""
  foreach cell $cells {
    lassign $cell name index
    if {$index eq "tie"} {
      set inst [odb::dbInst_create $::block $::tie_master ${prefix}_[string map {sg13g2_ {}} $name]_$ties]
      set tie_net [odb::dbNet_create $::block ${prefix}_tie$ties]
      [$inst findITerm $::tie_output] connect $tie_net
      incr ties
    } else {
      set master [dict get $::masters $name]
      set inst [odb::dbInst_create $::block $master ${prefix}_[string map {sg13g2_ {}} $name]_$index]
      foreach pin [tied_inputs $master] {
        [$inst findITerm $pin] connect $tie_net
      }
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $::clock_net
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # flops stay free of dont_touch, which would stop the clock tree builder
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr x [[$inst getMaster] getWidth]
  }
  return $ties
}

set clusters 0
set dropped 0
set placed {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($area_x0 + ($column + 0.5) * $step_x)}]
    set y [expr {round($area_y0 + ($line + 0.5) * $step_y)}]
    set spot [nearest_spot $x $y $reach]
    if {$spot eq ""} {
      error "spares: no free pair of rows within [expr {$reach / $dbu}] um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    lassign $spot x0 y0

    # a point inside a macro lands beside it, where the next point may have landed already
    set near 0
    foreach other $placed {
      if {abs([lindex $other 0] - $x0) + abs([lindex $other 1] - $y0) < min($step_x, $step_y) / 2} {
        set near 1
      }
    }
    if {$near} {
      incr dropped
      continue
    }
    lappend placed $spot
    set prefix [format "spare_x%04dy%04d" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
    set bottom_row [row_holds $y0 $x0 [expr {$x0 + $cluster_width}]]
    set top_row [row_holds [expr {$y0 + $row_height}] $x0 [expr {$x0 + $cluster_width}]]
    set ties [place_row $prefix $lower $x0 $y0 [$bottom_row getOrient] 0]
    place_row $prefix $upper $x0 [expr {$y0 + $row_height}] [$top_row getOrient] $ties
    lappend obstacles [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + 2 * $row_height}]]
    incr clusters
    puts [format "spares: cluster %s at (%.2f, %.2f)" $prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
}
global_connect

# the tie nets keep their loads through repair
foreach net [$block getNets] {
  if {[string match spare_*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set spares 0
set ties 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] eq $spare_tie} {
    incr ties
  } else {
    incr spares
  }
}
puts "spares: $clusters clusters, $spares spare cells and $ties ties; $dropped grid points fell beside a cluster already placed"
source flow/common/save.tcl
