set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# The SRAM views are typical only, so both corners read the same file for them.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
}

# Both modes are timed, each at both corners, so that repair also sees the shift paths from the scan inputs.
# The functional constraints leave scan_in under case analysis.
proc read_modes {} {
  set_mode func
  read_sdc $::env(PD_SDC)
  set_mode shift
  read_sdc $::env(PD_SHIFT_SDC)
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty [lmap lib $::slow_libs {string map {_SS_ _FF_} $lib}]
  }
  set_mode func
}

# summary to the log and the report, then the worst paths of each corner
proc report_stage {name} {
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_design_area
    report_clock_skew -digits 1
  }
  puts $summary
  set report $::build_dir/$name.rpt
  set file [open $report w]
  puts $file $summary
  close $file
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 50 -format end >> $report
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 50 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
}
