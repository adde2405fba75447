source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
open_stage 4_pdn

read_slow_libraries
read_sdc $::env(PD_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# first placement, then scan chains by location
global_placement -timing_driven -density $place_density
stitch_scan_chains $build_dir/scan_chains.tsv clk tb_clk $scan_core_chains $scan_west_chains {rst_n tb_rst_n} \
  [read_reset_flops $::env(PD_RESET_FLOPS)]

# port buffers, electrical repair, legal placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 5_place

# reports at the slow corner with placement parasitics
estimate_parasitics -placement
set report $build_dir/5_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 100 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

# margins kept for the engineering changes: the rate cut's last stage and the arbiter's grant
set eco_report $build_dir/5_place_eco.rpt
report_checks -path_delay max -from [get_cells {u_lane*.u_rate_pipe.x2_cut_*}] -group_path_count 4 -format end > $eco_report
report_checks -path_delay max -to [get_cells {u_lane*.u_arbiter.a_slot* u_lane*.u_arbiter.last_cnp*}] -group_path_count 4 -format end >> $eco_report
report_checks -path_delay max -from [get_cells {u_lane*.u_rate_pipe.x2_cut_*}] -fields {cap fanout} -digits 1 >> $eco_report
report_checks -path_delay max -to [get_cells {u_lane*.u_arbiter.a_slot* u_lane*.u_arbiter.last_cnp*}] -fields {cap fanout} -digits 1 >> $eco_report
report_scan_enable

# congestion from a trial global route, not kept
global_route -verbose -allow_congestion -congestion_report_file $build_dir/5_place_congestion.rpt

# routing use of the trial route by tile on the lower signal layers, for the spare pool's congestion rule
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tile [expr {round($routing_use_tile * [$block getDbUnitsPerMicron])}]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set file [open $build_dir/5_place_routing_use.tsv w]
puts $file "x_um\ty_um\tlayer\tusage\tcapacity"
foreach layer_name {M2 M3 M4} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  array unset usage
  array unset capacity
  for {set column 0} {$column < [llength $grid_x]} {incr column} {
    set tile_x [expr {[lindex $grid_x $column] / $tile}]
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
      set key "$tile_x [expr {[lindex $grid_y $row] / $tile}]"
      if {![info exists usage($key)]} {
        set usage($key) 0.0
        set capacity($key) 0.0
      }
      set usage($key) [expr {$usage($key) + [$grid getUsage $layer $column $row]}]
      set capacity($key) [expr {$capacity($key) + [$grid getCapacity $layer $column $row]}]
    }
  }
  foreach key [lsort -dictionary [array names usage]] {
    lassign $key tile_x tile_y
    puts $file [format "%.3f\t%.3f\t%s\t%.0f\t%.0f" [expr {$tile_x * $routing_use_tile}] [expr {$tile_y * $routing_use_tile}] \
      $layer_name $usage($key) $capacity($key)]
  }
}
close $file

# An untimed endpoint, unclocked register or loop stops the flow once the reports are written. Check_setup
# also lists the first stages of the reset synchronizers, whose only bound is a set_max_delay from the
# asynchronous reset pin, so an endpoint that a timed path reaches is let through.
set setup_report $build_dir/5_place_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set file [open $setup_report]
set findings [split [string trim [read $file]] "\n"]
close $file
set gaps {}
set bounded 0
foreach line $findings {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -quiet $name]] == 1
      && [llength [find_timing_paths -to [get_pins $name]]] > 0} {
    incr bounded
    continue
  }
  lappend gaps $line
}
puts "place: $bounded endpoints bounded by set_max_delay alone"
if {[llength $gaps] > 0} {
  error "constraints leave gaps, see $setup_report: [lindex $gaps 0]"
}
