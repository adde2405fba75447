source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(PD_NETLIST)
link_design velella_rp

set block [ord::get_db_block]

# nets of the planned changes
# The engineering changes alter the conditions of the arbiter's new events and the target's load, which the RTL
# keeps as nets of their own. Timing repair folded such a net into its readers in one lane, so the change
# had to rebuild the logic behind it, and the layout now keeps their connections. The change stages lift it.
set kept_nets 0
foreach net [$block getNets] {
  if {[regexp {^u_lane[01]\.(u_arbiter\.(sch|cnp|timer)_ok|u_rate_pipe\.rt_loads)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
if {$kept_nets != 8} {
  error "floorplan: $kept_nets of the 8 nets of the planned changes found"
}

# area to place, counting every flop as its scan twin
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    set twin [scan_twin $master]
    set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
}

# core of the target utilization and aspect, in whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set site_count [expr {2 * round($core_width / $site_width / 2)}]
set row_count [expr {round($core_width / $core_aspect / $row_height)}]
if {[info exists core_size]} {
  set site_count [expr {round([lindex $core_size 0] / $site_width)}]
  set row_count [expr {round([lindex $core_size 1] / $row_height)}]
}
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks up to the top routing layer only
source $platform_dir/openRoad/make_tracks.tcl
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach grid [$block getTrackGrids] {
  set level [[$grid getTechLayer] getRoutingLevel]
  if {$level == 0 || $level > $top_level} {
    odb::dbTrackGrid_destroy $grid
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

swap_scan_flops

# utilization as built
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area [expr {100 * $utilization}]]

save_stage 1_floorplan
