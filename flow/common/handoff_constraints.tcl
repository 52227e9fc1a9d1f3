# one level, one mode, one corner, on the final database and its extracted parasitics: the port
# slacks under the constraints in FLOW_SDC, and with FLOW_REFERENCE the constraints as the timer
# holds them, with the clock arrival at each port budget's reference register
source flow/common/libraries.tcl
read_db $::env(FLOW_IN)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# worst setup and hold slack at each port that a constraint reaches
set out [open $::env(FLOW_OUT).slacks.tsv w]
puts $out "port\tdirection\tsetup\thold"
foreach port [lsort -dictionary [lmap p [get_ports *] {get_full_name $p}]] {
  set object [get_ports $port]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts $out "$port\t[get_property $object direction]\t$setup\t$hold"
}
close $out

if {$::env(FLOW_REFERENCE)} {
  write_sdc -digits 6 $::env(FLOW_OUT).effective.sdc
  # the early and late arrival of each clock's rising edge at the register that the port budgets
  # reference, as the constraints chose it on these parasitics
  set out [open $::env(FLOW_OUT).reference.tsv w]
  puts $out "clock\tpin\tearly\tlate"
  foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set options [at_mean_arrival $clock]
    set at [lsearch $options -reference_pin]
    if {$at < 0} {
      error "handoff: no reference register for clock $clock"
    }
    set pin [lindex $options $at+1]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set found [string first $head $text]
    if {$found < 0 || [scan [string range $text $found+[string length $head] end] %f:%f early late] != 2} {
      error "handoff: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $out "$clock\t[get_full_name $pin]\t$early\t$late"
  }
  close $out
}
