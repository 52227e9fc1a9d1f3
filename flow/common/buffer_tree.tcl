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

# the point of a group's bounding box nearest to source, or the group's centroid without a source
proc group_place {group source} {
  set xs [lmap unit $group {lindex $unit 1}]
  set ys [lmap unit $group {lindex $unit 2}]
  if {![llength $source]} {
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  }
  lassign $source x y
  list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
    [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
}

# a tree of buffers under net, by location, with at most fanout loads on each net; given the
# driver's location as source, each buffer stands where its group's box is nearest its own driver,
# so that no load is reached by a longer way than its distance from the source
proc buffer_tree {net loads fanout master prefix {source {}}} {
  if {[llength $loads] <= $fanout} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return 0
  }
  # groups as full as the fanout allows, so the tree has the fewest buffers
  set size 1
  while {$size * $fanout < [llength $loads]} {
    set size [expr {$size * $fanout}]
  }
  set count [expr {int(ceil(double([llength $loads]) / $size))}]
  set groups [bisect [lmap iterm $loads {
    lassign [location [$iterm getInst]] x y
    list $iterm $x $y
  }] $count]
  set block [ord::get_db_block]
  set added 0
  foreach group $groups {
    if {![llength $group]} continue
    set place [group_place $group $source]
    set name "${prefix}_[incr ::tree_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $branch
    if {[llength $source]} {
      set next $place
    } else {
      set next {}
    }
    incr added [expr {1 + [buffer_tree $branch [lmap unit $group {lindex $unit 0}] $fanout $master $prefix $next]}]
  }
  return $added
}

# the buffers and inverters that hang under net give way to a new tree by location; loads
# that read the net inverted get one inverter of their own, with its own tree;
# returns the loads, the new buffers and the removed ones
proc rebuild_tree {root fanout buffer prefix {source {}}} {
  set loads {}
  set inverted_loads {}
  set pending [list $root 0]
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
        lappend inverted_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne $root} {
      odb::dbNet_destroy $net
    }
  }
  set added [buffer_tree $root $loads $fanout [[ord::get_db] findMaster $buffer] $prefix $source]
  if {[llength $inverted_loads]} {
    set block [ord::get_db_block]
    set place [group_place [lmap iterm $inverted_loads {concat [list $iterm] [location [$iterm getInst]]}] $source]
    set name "${prefix}_[incr ::tree_buffers]"
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster [string map {buf inv} $buffer]] $name]
    $inverter setLocation {*}$place
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    set branch [odb::dbNet_create $block "${name}_net"]
    [$inverter findITerm Y] connect $branch
    if {![llength $source]} {
      set place {}
    }
    incr added [expr {1 + [buffer_tree $branch $inverted_loads $fanout [[ord::get_db] findMaster $buffer] $prefix $place]}]
  }
  list [expr {[llength $loads] + [llength $inverted_loads]}] $added [llength $old_buffers]
}

# the net at the root of the buffers and inverters that drive an input pin
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set tree_buffers 0
