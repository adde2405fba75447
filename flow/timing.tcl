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
# The shift constraints hold scan_en at 1, which sign-off reads as the steady state of shift. OpenSTA then
# passes no clock edge through an integrated clock gate, so every register behind a gate would go untimed in
# shift and its shift-only paths (the reset bypass, scan_en itself) would get no hold repair. The flow leaves
# scan_en free in shift, as the hand-off shift constraints do.
proc read_modes {} {
  set_mode func
  read_sdc $::env(PD_SDC)
  set_mode shift
  read_sdc $::env(PD_SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  if {[lsearch [lmap scene [sta::scenes] {$scene name}] shift_slow] < 0} {
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty [lmap lib $::slow_libs {string map {_SS_ _FF_} $lib}]
  }
  set_mode func
}

# One extraction serves every scene, since the kit has one set of extraction rules. Read with -corner, the
# file would leave the scenes of mode shift on no parasitics at all.
proc read_final_parasitics {spef} {
  read_spef $spef
}

# worst slack over both modes: max (setup) at the slow scenes, min (hold) at all four
proc worst_slack_all_modes {side} {
  set scenes [expr {$side eq "max" ? {slow shift_slow} : {slow fast shift_slow shift_fast}}]
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timing path found for the $side side in the scenes $scenes"
  }
  return $worst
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
  append summary [format "\nboth modes: worst setup slack %.1f ps, worst hold slack %.1f ps\n" \
    [worst_slack_all_modes max] [worst_slack_all_modes min]]
  puts $summary
  set report $::build_dir/$name.rpt
  set file [open $report w]
  puts $file $summary
  close $file
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 50 -format end >> $report
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 50 -format end >> $report
  report_checks -path_delay min -scenes shift_fast -sort_by_slack -group_path_count 50 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
}
