source [file join [file dirname [info script]] eco_common.tcl]
source $flow_dir/eco_timing.tcl

# the start's cells, places and masters, and its timing at the pins that the patch will reach
read_final_parasitics $::env(ECO_START_SPEF)
read_modes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set file [open $::env(ECO_PATCH)]
set patch [split [string trim [read $file]] \n]
close $file

set reached {}
foreach line $patch {
  set words [split $line]
  switch -- [lindex $words 0] {
    input - rewire {
      lassign $words kind name pin
      if {$kind eq "rewire"} {
        lappend reached [sta::db_to_sta_pin [[find_inst $name] findITerm $pin]]
      }
    }
  }
}
set ends [reached_endpoints $reached]
set before [endpoint_slacks $ends]

# Spare inputs leave their tie net for the patch's nets, spare outputs drive new nets, and the loads of the
# change move to them. No cell is added, removed, moved or resized.
global_route -start_incremental
set touched {}
set change_nets {}
set used {}
foreach line $patch {
  set words [split $line]
  switch -- [lindex $words 0] {
    use {
      lappend used [lindex $words 1]
    }
    output {
      lassign $words - name pin net
      set new_net [odb::dbNet_create $block $net]
      [[find_inst $name] findITerm $pin] connect $new_net
      lappend touched $new_net
      lappend change_nets $new_net
    }
    input - rewire {
      lassign $words - name pin kind cell source net
      set net [patch_net $kind $cell $source $net]
      set iterm [[find_inst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched $old
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched $net
    }
    default {
      error "cannot read the patch line: $line"
    }
  }
}

# Wires of every net whose pins changed are taken out, so that the router draws them again. A tie net that
# has lost every load goes with them.
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build_dir/eco_global_route_congestion.rpt
# the change's own paths run through the spares' outputs
estimate_parasitics -global_routing
read_modes
set change_pins {}
foreach net [lsort -unique $change_nets] {
  foreach iterm [$net getITerms] {
    lappend change_pins [sta::db_to_sta_pin $iterm]
  }
}
set ends [dict merge $ends [reached_endpoints $change_pins]]
set estimate [endpoint_slacks $ends]
puts "eco: global route estimate at the change's [dict size $ends] endpoints, setup [worst_of $estimate max] ps,\
hold [worst_of $estimate min] ps"
report_stage eco_global_route

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/eco_route_drc.rpt -verbose 1
check_placement
save_stage final

set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_final_parasitics $build_dir/final.spef
read_modes
report_stage final
set after [endpoint_slacks $ends]
write_slacks $build_dir/eco_endpoints.tsv [list $before $estimate $after] {start_ps estimate_ps final_ps}
puts "eco: the change's endpoints at the start, setup [worst_of $before max] ps, hold [worst_of $before min] ps;\
after the change, setup [worst_of $after max] ps, hold [worst_of $after min] ps"
puts [format "eco: final worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack_all_modes max] \
  [worst_slack_all_modes min]]

# footprint against the start: nothing may differ but wires
set moved 0
set resized 0
set removed 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $state master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}]
puts "eco: [llength $used] spare cells used, $rerouted nets rerouted, $added cells added, $moved moved,\
$removed removed, $resized resized"
if {$added + $moved + $removed + $resized > 0} {
  error "the metal-only change altered the cells of the start"
}
