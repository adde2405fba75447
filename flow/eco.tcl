source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/scan.tcl
read_corner_libraries
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the layout does not hold"
  }
  return $inst
}

# a net of the patch: an added net by name, an input port, or the net that an old cell's output drives
proc patch_net {kind cell pin net} {
  set block [ord::get_db_block]
  if {$kind eq "new"} {
    set found [$block findNet $net]
  } elseif {$cell eq "-"} {
    set found [[$block findBTerm $pin] getNet]
  } else {
    set found [[[find_inst $cell] findITerm $pin] getNet]
  }
  if {$found eq "NULL"} {
    error "no net for $kind $cell $pin $net"
  }
  return $found
}

# cells on paths under the margin take the next faster threshold voltage, a round at a time
proc speed_up_paths {margin rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin] {
      foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || [lsearch -exact $changed [get_full_name $cell]] >= 0} {
          continue
        }
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
          continue
        }
        replace_cell [get_full_name $cell] ${stem}[dict get {R L L SL} $vt]
        lappend changed [get_full_name $cell]
      }
    }
    if {[llength $changed] == 0} {
      break
    }
    incr swapped [llength $changed]
  }
  return $swapped
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# patch from the netlist comparison
set file [open $::env(ECO_PATCH)]
set patch [split [string trim [read $file]] \n]
close $file

global_route -start_incremental

set added {}
set flops {}
set flop_clock [dict create]
set touched {}
set dead 0
foreach line $patch {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    register {
      lassign $words - name master
      set flop [odb::dbInst_create $block [scan_twin [$db findMaster $master]] $name]
      lappend added $flop
      lappend flops $flop
    }
    output {
      lassign $words - name pin net
      set new_net [odb::dbNet_create $block $net]
      [[find_inst $name] findITerm $pin] connect $new_net
      lappend touched $new_net
    }
    input {
      lassign $words - name pin kind cell source net
      set inst [find_inst $name]
      # a new flop takes the clock of its neighbours' leaf once it is placed
      if {[lsearch -exact $flops $inst] >= 0 && $pin eq "CLK"} {
        dict set flop_clock $name $source
        continue
      }
      set net [patch_net $kind $cell $source $net]
      [$inst findITerm $pin] connect $net
      lappend touched $net
    }
    rewire {
      lassign $words - name pin kind cell source net
      set net [patch_net $kind $cell $source $net]
      if {$name eq "-"} {
        set bterm [$block findBTerm $pin]
        lappend touched [$bterm getNet]
        $bterm connect $net
      } else {
        set iterm [[find_inst $name] findITerm $pin]
        lappend touched [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
      lappend touched $net
    }
    dead {
      incr dead
    }
    default {
      error "cannot read the patch line: $line"
    }
  }
}
puts "eco: [llength $added] cells added, [llength $flops] of them flops, $dead old cells left without loads"

# Each added cell starts at the centre of the placed cells that it connects to, in the order of the patch,
# which has every cell after those that drive it.
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [centre $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "[$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# Each added cell takes the nearest run of fill in the rows around its start that is as wide as the cell, and
# only the fill that it covers goes. The layout is full of cells and fill, so legalizing alone would have
# nowhere to put it.
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row fill} $fill_by_row {
  dict set fill_by_row $row [lsort -integer -index 0 $fill]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row fill} $fill_by_row {
    if {abs($row - $y) > 8 * $row_height} {
      continue
    }
    set first 0
    while {$first < [llength $fill]} {
      set run_start [lindex $fill $first 0]
      set last $first
      while {[lindex $fill $last 1] - $run_start < $width && $last + 1 < [llength $fill] &&
             [lindex $fill [expr {$last + 1}] 0] == [lindex $fill $last 1]} {
        incr last
      }
      if {[lindex $fill $last 1] - $run_start >= $width} {
        set distance [expr {abs($run_start - $x) + abs($row - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $first $last]
        }
      }
      set first [expr {$last + 1}]
    }
  }
  if {$best eq ""} {
    error "no room near [$inst getName]"
  }
  lassign $best - row first last
  set fill [dict get $fill_by_row $row]
  $inst setOrient [dict get $rows $row]
  $inst setLocation [lindex $fill $first 0] $row
  for {set index $first} {$index <= $last} {incr index} {
    odb::dbInst_destroy [lindex $fill $index 2]
    incr removed_fill
  }
  dict set fill_by_row $row [lreplace $fill $first $last]
}

# Every other cell is locked while the added cells are legalized, so that none of them moves.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: $removed_fill fill cells made room"

# new flops join the clock leaf and the scan chain of the nearest flop on their clock
set file [open $::env(ECO_CHAINS)]
set chains [split [string trim [read $file]] \n]
close $file
foreach flop $flops {
  lassign [centre $flop] x y
  set by_distance {}
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [lsearch -exact $flops $inst] < 0 && [is_scan_flop $inst]} {
      lassign [centre $inst] other_x other_y
      lappend by_distance [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
  }
  set nearest ""
  foreach entry [lsort -integer -index 0 $by_distance] {
    if {[clock_source [net_of [lindex $entry 1] CLK]] eq [dict get $flop_clock [$flop getName]]} {
      set nearest [lindex $entry 1]
      break
    }
  }
  if {$nearest eq ""} {
    error "no flop on the clock of [$flop getName]"
  }
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [net_of $nearest $pin]
  }
  set link [net_of $nearest QN]
  set next_si ""
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop} {
      set next_si $iterm
    }
  }
  [$flop findITerm SI] connect $link
  if {$next_si ne ""} {
    $next_si disconnect
    $next_si connect [net_of $flop QN]
  } else {
    foreach bterm [$link getBTerms] {
      $bterm connect [net_of $flop QN]
    }
  }
  lappend touched $link [net_of $flop QN] [net_of $flop CLK] [net_of $flop SE]
  set name [string map {\\ {}} [$nearest getName]]
  set index [lsearch -exact [lmap row $chains {lindex [split $row \t] 3}] $name]
  if {$index < 0} {
    error "$name is in no scan chain of $::env(ECO_CHAINS)"
  }
  lassign [split [lindex $chains $index] \t] chain position clock
  set row [join [list $chain [expr {$position + 1}] $clock [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName]] \t]
  set chains [linsert $chains [expr {$index + 1}] $row]
  for {set later [expr {$index + 2}]} {$later < [llength $chains]} {incr later} {
    set fields [split [lindex $chains $later] \t]
    if {[lindex $fields 0] ne $chain} {
      break
    }
    lset fields 1 [expr {[lindex $fields 1] + 1}]
    lset chains $later [join $fields \t]
  }
  puts "eco: [$flop getName] clocked from [[net_of $nearest CLK] getName], after [$nearest getName] in chain $chain"
}
set file [open $build_dir/scan_chains.tsv w]
puts $file [join $chains \n]
close $file

# Wires of every net whose pins changed are taken out, so that the router draws them again.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_global_route_congestion.rpt

# Paths that the change made late are mended by threshold voltage alone, because a cell's twin of another
# threshold voltage has its footprint and pins, so every cell and wire stays. The repair command was not
# used: it swapped 1,664 cells across the die and added hold buffers at a scan input of the shift mode.
estimate_parasitics -global_routing
puts "eco: [speed_up_paths 10 4] cells took a faster threshold voltage"
report_stage eco_global_route

# fill, then detailed route, as in the base flow
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ${prefix}fill_ $fillers
global_connect
check_placement

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/eco_route_drc.rpt -verbose 1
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

# Extraction drops the router's patches from the database in memory, so it follows the save.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_stage final
