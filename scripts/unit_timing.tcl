# usage: sta -no_splash -exit scripts/unit_timing.tcl, with LIBS, NETLIST, TOP and SDC in the environment
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1

proc unit_of {pin} {
  set name [get_full_name $pin]
  set parts [lrange [split [lindex [split $name /] 0] .] 0 end-1]
  if {![llength $parts]} {
    return "(top)"
  }
  return [join [lrange $parts 0 1] .]
}

# worst setup path into each unit, with the unit it starts in
set worst [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set slack [$path_end slack]
  set unit [unit_of [$path_end pin]]
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    set start [[[$path_end path] start_path] pin]
    dict set worst $unit [list $slack [unit_of $start] [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}
puts [format "%-28s %10s %8s  %-28s %s" "endpoint unit" "slack ps" failing "start unit" "worst path"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start_unit start end
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts [format "%-28s %10.1f %8d  %-28s %s -> %s" $unit [expr {$slack * 1e12}] $count $start_unit $start $end]
}
