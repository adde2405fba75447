source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
read_corner_libraries
open_stage 6_cts

set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# global route
# Every layer keeps a quarter of its tracks for detailed routing, except M6, where the supply straps already
# block tracks. With a quarter there too, 124 gcell edges on M6 ended over the adjusted capacity.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $build_dir/7_global_route_congestion.rpt -verbose

# repair on global routes, then the routes of what changed
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
# are read. Read before any parasitics they picked one 9 ps later at the fast corner than sign-off picks on
# extraction, and an input port that the flow held at +8.8 ps missed hold in sign-off, so the modes are read
# again on the parasitics that each repair and report uses.
estimate_parasitics -global_routing
read_modes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# spare flops' scan links
# A level with spare flops keeps the mask revision's wider hold margin at the scan input of each spare flop and
# of the register behind it, because the chip's flat timing reads hold inside a block a few ps worse. Each such
# pin under the margin gets a buffer of its own.
proc spare_link_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_g\d+_flop$} [$inst getName]]} {
      continue
    }
    lappend pins [sta::db_to_sta_pin [$inst findITerm SI]]
    foreach path [find_timing_paths -path_delay min -scenes {fast shift_fast} \
                    -through [sta::db_to_sta_pin [$inst findITerm QN]] -group_path_count 10 -endpoint_path_count 1] {
      lappend pins [get_property $path endpoint]
    }
  }
  return [lsort -unique $pins]
}

proc short_links {pins margin} {
  set short {}
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay min -scenes {fast shift_fast} -to $pin -group_path_count 1 \
                    -slack_max $margin] {
      lappend short $pin
    }
  }
  return [lsort -unique $short]
}

if {$spare_link_hold_margin ne ""} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set link_buffers 0
  for {set round 0} {$round < 4} {incr round} {
    set short [short_links [spare_link_pins] $spare_link_hold_margin]
    if {[llength $short] == 0} {
      break
    }
    foreach pin $short {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name spare_hold_ -net_name spare_hold_net_
      incr link_buffers
    }
    estimate_parasitics -global_routing
  }
  puts "route: $link_buffers hold buffers on the spare flops' scan links,\
[llength [short_links [spare_link_pins] $spare_link_hold_margin]] links under $spare_link_hold_margin ps"
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_global_route_congestion.rpt
check_placement
global_connect
save_stage 7_global_route

estimate_parasitics -global_routing
report_stage 7_global_route

# A layout that misses setup by more than 5% of the period at global route does not go on to detailed
# routing, whose slack has come out within a few tens of picoseconds of this figure.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -55} {
  error [format "setup slack %.1f ps at global route, over 5%% of the period short" $setup_slack]
}

# antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing and the repair does not run.
if {[check_antennas -report_file $build_dir/7_antennas.rpt] > 0} {
  repair_antennas -jumper_only
}

# filler cells
# Fill goes in before detailed routing, so that the router sees the decap cells' M1 shapes. Each threshold
# voltage needs fill of its own, because the implant layers must run on unbroken.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# detailed route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/7_route_drc.rpt -verbose 1
save_stage final

# Extraction drops the router's patches from the database in memory, so it follows the save.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_final_parasitics $build_dir/final.spef
read_modes
report_stage final
if {$spare_link_hold_margin ne ""} {
  set worst {}
  foreach pin [spare_link_pins] {
    foreach path [find_timing_paths -path_delay min -scenes {fast shift_fast} -to $pin -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
        set worst [list [get_property $path slack] [get_full_name $pin]]
      }
    }
  }
  if {$worst eq ""} {
    puts "route: no spare flop has a scan link"
  } else {
    puts [format "route: worst hold slack on the spare flops' scan links %.1f ps, at %s" {*}$worst]
  }
}
