# clock arrivals at named pins of a layout that sign-off has read (ARRIVAL_RUN), at one corner; a
# block's clock pin also gets the insertion delay that its view gives at the pin's slew
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_RUN)/layout/final.odb
read_sdc $::env(ARRIVAL_SDC)
# the SDC's loads only reach the parasitics read after them
read_spef $::env(ARRIVAL_RUN)/parasitics/$::env(ARRIVAL_CORNER).spef
set_propagated_clock [all_clocks]

# arrivals without derates, as sign-off lists its sinks
unset_timing_derate
report_checks -path_delay max > /dev/null

# rising-edge values of a view's table for a cell's pin and timing type, or nothing
proc view_table {file cell pin type} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "cell \\(\"?${cell}\"?\\) \\x7b" $text at]} {
    return {}
  }
  set start [string first "pin(\"$pin\")" $text [lindex $at 0]]
  set next [string first "\n  cell (" $text [lindex $at 1]]
  if {$start < 0 || ($next >= 0 && $start > $next)} {
    return {}
  }
  set at [string first "timing_type : $type;" $text $start]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"\)} $text -> template values]} {
    return {}
  }
  if {![regexp "lu_table_template\\(${template}\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
    error "clock arrivals: no template $template in $file"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

foreach name $::env(ARRIVAL_PINS) {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "clock arrivals: $name matches [llength $pin] pins"
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set line "arrival $name [format %.3f $arrival] ns, slew [format %.3f $slew] ns"
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  foreach lib $::env(ARRIVAL_LIBS) {
    set late [view_table $lib $cell $port max_clock_tree_path]
    if {$late eq {}} continue
    set early [view_table $lib $cell $port min_clock_tree_path]
    set insertion [interpolate $late $slew]
    append line ", view insertion [format %.3f [interpolate $early $slew]] to [format %.3f $insertion] ns,"
    append line " registers at [format %.3f [expr {$arrival + $insertion}]] ns"
  }
  puts $line
}
