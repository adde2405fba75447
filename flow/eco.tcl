source [file join [file dirname [info script]] eco_common.tcl]
set_dont_use $dont_use_cells

set prefix $::env(ECO_PREFIX)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port or clock gate that a clock net comes from, through the buffers of the tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [net_of $driver A]
  }
  error "clock trace from [$net getName] is too deep"
}

proc faster_twin {master} {
  if {[regexp {^(SDF|DFF|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  return ${stem}[dict get {R L L SL} $vt]
}

# paths through the change that end under the target, or under their endpoint's slack in the start where
# that is lower
proc late_change_paths {pins target start_slack} {
  set late {}
  foreach end [find_timing_paths -path_delay max -scenes slow -through $pins -group_path_count 10000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $target] {
    set goal $target
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $start_slack $endpoint]} {
      set goal [expr {min($goal, [dict get $start_slack $endpoint])}]
    }
    if {[get_property $end slack] < $goal} {
      lappend late $end
    }
  }
  return $late
}

# cells of a path that have a faster twin, but for those near a hold limit, because a faster twin takes a few
# ps from hold
proc swappable_cells {end} {
  set cells [dict create]
  set hold_bound {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set twin [faster_twin [get_property $cell ref_name]]
    if {$twin ne ""} {
      dict set cells $cell $twin
    }
    if {[get_property $pin slack_min] < 10.0} {
      lappend hold_bound $cell
    }
  }
  foreach cell $hold_bound {
    dict unset cells $cell
  }
  return $cells
}

# the next larger drive of the same function and threshold voltage, or nothing for registers, clock gates and
# the largest drive
proc larger_twin {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master] ||
      ![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_(?:R|L|SL))$} $master -> function drive suffix] ||
      ![dict exists $::drive_steps $function$suffix]} {
    return ""
  }
  set strength [drive_strength $drive]
  foreach step [lsort -real -index 0 [dict get $::drive_steps $function$suffix]] {
    if {[lindex $step 0] > $strength} {
      return [lindex $step 1]
    }
  }
  return ""
}

proc drive_strength {drive} {
  set value [string map {p .} [string trimright $drive f]]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  return [expr {double($value)}]
}

# the fill that a wider cell would cover on one side of it, or nothing where fill does not reach that far
proc fill_beside {inst extra side} {
  set box [$inst getBBox]
  if {![dict exists $::fill_by_row [$box yMin]]} {
    return ""
  }
  set fill [dict get $::fill_by_row [$box yMin]]
  set covered {}
  if {$side eq "right"} {
    set edge [$box xMax]
    foreach entry $fill {
      if {[lindex $entry 0] == $edge} {
        lappend covered [lindex $entry 2]
        set edge [lindex $entry 1]
        if {$edge - [$box xMax] >= $extra} {
          return $covered
        }
      }
    }
  } else {
    set edge [$box xMin]
    foreach entry [lreverse $fill] {
      if {[lindex $entry 1] == $edge} {
        lappend covered [lindex $entry 2]
        set edge [lindex $entry 0]
        if {[$box xMin] - $edge >= $extra} {
          return $covered
        }
      }
    }
  }
  return ""
}

proc endpoint_slack {endpoint} {
  return [get_property [find_timing_paths -path_delay max -scenes slow -to $endpoint -group_path_count 1] slack]
}

proc worst_setup {} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# patch from the netlist comparison
set file [open $::env(ECO_PATCH)]
set patch [split [string trim [read $file]] \n]
close $file

# The start is timed by the same global route estimate as the changed layout, so that the change's paths are
# held to the start's own worst setup slack and not to a figure of another extraction. The estimate read the
# rerouted nets of ECO 1 up to 7 ps faster than extraction did, so the target has 10 ps above that slack.
global_route -start_incremental
estimate_parasitics -global_routing
read_modes
set margin [worst_setup]
set target [expr {$margin + 10.0}]
set start_slack [dict create]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $target] {
  dict set start_slack [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
puts "eco: the start's worst setup slack is [format %.1f $margin] ps by the global route's estimate,\
paths through the change are held to [format %.1f $target] ps"

set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $master]} {
    dict set start_cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
}

set added {}
set added_masters [dict create]
set start_at [dict create]
set chain_hint [dict create]
set flops {}
set flop_clock [dict create]
set touched {}
set change_nets {}
set dead 0
foreach line $patch {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master
      lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
      dict set added_masters $name $master
    }
    register {
      lassign $words - name master
      set flop [odb::dbInst_create $block [scan_twin [$db findMaster $master]] $name]
      lappend added $flop
      lappend flops $flop
      dict set added_masters $name [[$flop getMaster] getName]
    }
    output {
      lassign $words - name pin net
      set new_net [odb::dbNet_create $block $net]
      [[find_inst $name] findITerm $pin] connect $new_net
      lappend touched $new_net
      lappend change_nets $new_net
    }
    input {
      lassign $words - name pin kind cell source net
      set inst [find_inst $name]
      set net [patch_net $kind $cell $source $net]
      # a new flop takes the clock of its neighbours' leaf once it is placed
      if {[lsearch -exact $flops $inst] >= 0 && $pin eq "CLK"} {
        dict set flop_clock $name [clock_root $net]
        continue
      }
      [$inst findITerm $pin] connect $net
      lappend touched $net
      lappend change_nets $net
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
      lappend change_nets $net
    }
    dead {
      incr dead
    }
    place {
      lassign $words - name x y
      dict set start_at $name [list $x $y]
    }
    chain {
      lassign $words - name chain
      dict set chain_hint $name $chain
    }
    default {
      error "cannot read the patch line: $line"
    }
  }
}

# Each added cell starts at the centre of the placed cells that it connects to, in the order of the patch,
# which has every cell after those that drive it. A spare cell connects to nothing placed, so the patch gives
# its start.
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  if {[dict exists $start_at [$inst getName]]} {
    lassign [dict get $start_at [$inst getName]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    continue
  }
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
# nowhere to put it. Fill inside a placement region is for the region's own cells: an added cell put there
# was moved out by the legalizer, in run 28 by 150.8 um into the other lane.
proc in_region {x_low y_low x_high y_high} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
        return 1
      }
    }
  }
  return 0
}

proc take_fill {inst} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row fill} $::fill_by_row {
    if {abs($row - $y) > 8 * $::row_height} {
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
      if {[lindex $fill $last 1] - $run_start >= $width &&
          ![in_region $run_start $row [expr {$run_start + $width}] [expr {$row + $::row_height}]]} {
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
  set fill [dict get $::fill_by_row $row]
  $inst setOrient [dict get $::rows $row]
  $inst setLocation [lindex $fill $first 0] $row
  for {set index $first} {$index <= $last} {incr index} {
    odb::dbInst_destroy [lindex $fill $index 2]
    incr ::removed_fill
  }
  dict set ::fill_by_row $row [lreplace $fill $first $last]
}

proc index_fill {} {
  set ::fill_by_row [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend ::fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {row fill} $::fill_by_row {
    dict set ::fill_by_row $row [lsort -integer -index 0 $fill]
  }
}

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
index_fill
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
foreach inst $added {
  take_fill $inst
}

# Every other cell is locked while the added cells are legalized, so that none of them moves.
proc legalize_alone {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

legalize_alone $added

# New flops join the clock leaf of the nearest flop on their clock. In the scan chains each goes behind a
# register of the shortest chain of its clock within 40 um, so that the chains stay within a flop of each
# other. A patch that adds many flops names each one's chain instead, chosen for all of them together, and the
# flop goes behind the nearest register of that chain. Where that register ends its chain the new flop goes
# ahead of it instead, because the chain must keep ending on a register that reset clears, so that scan_out is
# known after reset.
set file [open $::env(ECO_CHAINS)]
set chains [split [string trim [read $file]] \n]
close $file
set roots [dict create]
set scan_followers {}
set chain_radius [expr {40 * $dbu}]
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
    set leaf [net_of [lindex $entry 1] CLK]
    if {![dict exists $roots $leaf]} {
      dict set roots $leaf [clock_root $leaf]
    }
    if {[dict get $roots $leaf] eq [dict get $flop_clock [$flop getName]]} {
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

  set chain_of [dict create]
  set chain_clock [dict create]
  set chain_length [dict create]
  foreach row [lrange $chains 1 end] {
    lassign [split $row \t] chain - clock name
    dict set chain_of $name $chain
    dict set chain_clock $chain $clock
    dict incr chain_length $chain
  }
  set name [string map {\\ {}} [$nearest getName]]
  if {![dict exists $chain_of $name]} {
    error "$name is in no scan chain of $::env(ECO_CHAINS)"
  }
  set clock [dict get $chain_clock [dict get $chain_of $name]]
  set neighbour $nearest
  set shortest [dict get $chain_length [dict get $chain_of $name]]
  if {[dict exists $chain_hint [$flop getName]]} {
    set wanted [dict get $chain_hint [$flop getName]]
    set neighbour ""
    foreach entry [lsort -integer -index 0 $by_distance] {
      set other [string map {\\ {}} [[lindex $entry 1] getName]]
      if {[dict exists $chain_of $other] && [dict get $chain_of $other] eq $wanted} {
        set neighbour [lindex $entry 1]
        break
      }
    }
    if {$neighbour eq "" || [dict get $chain_clock $wanted] ne $clock} {
      error "[$flop getName] is to join chain $wanted, which holds no flop of its clock"
    }
  }
  foreach entry [lsort -integer -index 0 $by_distance] {
    if {[lindex $entry 0] > $chain_radius || [dict exists $chain_hint [$flop getName]]} {
      break
    }
    set other [string map {\\ {}} [[lindex $entry 1] getName]]
    if {![dict exists $chain_of $other]} {
      continue
    }
    set chain [dict get $chain_of $other]
    if {[dict get $chain_clock $chain] eq $clock && [dict get $chain_length $chain] < $shortest} {
      set neighbour [lindex $entry 1]
      set shortest [dict get $chain_length $chain]
    }
  }

  set name [string map {\\ {}} [$neighbour getName]]
  set index [lsearch -exact [lmap row $chains {lindex [split $row \t] 3}] $name]
  if {$index < 0} {
    error "$name is in no scan chain of $::env(ECO_CHAINS)"
  }
  lassign [split [lindex $chains $index] \t] chain position clock
  lassign [split [lindex $chains [expr {$index + 1}]] \t] next_chain next_position - next_name
  if {$next_chain eq $chain && $next_position == $position + 1} {
    set follower [find_inst $next_name]
    incr index
    incr position
    set place "between $name and $next_name"
  } else {
    set follower $neighbour
    set place "ahead of $name, which ends the chain"
  }

  set output [net_of $flop QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$flop getName]_scan_q]
    [$flop findITerm QN] connect $output
  }
  set scan_in [$follower findITerm SI]
  lappend scan_followers $scan_in
  set link [$scan_in getNet]
  [$flop findITerm SI] connect $link
  $scan_in disconnect
  $scan_in connect $output
  lappend touched $link $output [net_of $flop CLK] [net_of $flop SE]

  set row [join [list $chain $position $clock [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName]] \t]
  set chains [linsert $chains $index $row]
  for {set later [expr {$index + 1}]} {$later < [llength $chains]} {incr later} {
    set fields [split [lindex $chains $later] \t]
    if {[lindex $fields 0] ne $chain} {
      break
    }
    lset fields 1 [expr {[lindex $fields 1] + 1}]
    lset chains $later [join $fields \t]
  }
  puts "eco: [$flop getName] clocked from [[net_of $nearest CLK] getName], in chain $chain $place"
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

# Paths through the change that end under the target are mended by threshold voltage alone. A twin of
# another threshold voltage has the cell's footprint and pins, so every cell and wire stays. Paths that the
# change does not pass keep their cells, and added cells on a path go faster before cells of the start,
# because only the start's cells count as resized. The repair command was not used: it swapped 1,664 cells
# across the die and added hold buffers at a scan input of the shift mode.
estimate_parasitics -global_routing
set change_pins {}
foreach net [lsort -unique $change_nets] {
  foreach iterm [$net getITerms] {
    lappend change_pins [sta::db_to_sta_pin $iterm]
  }
}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
for {set round 0} {$round < 30} {incr round} {
  set candidates {}
  set shared [dict create]
  foreach end [late_change_paths $change_pins $target $start_slack] {
    set cells [swappable_cells $end]
    dict for {cell twin} $cells {
      dict incr shared $cell
    }
    lappend candidates $cells
  }
  if {$round == 0} {
    set late_before [llength $candidates]
  }

  # every added cell of a late path, else the one cell of the start that most late paths share
  set swaps [dict create]
  foreach cells $candidates {
    set fresh [dict filter $cells script {cell twin} {dict exists $added_names [get_full_name $cell]}]
    if {[dict size $fresh] > 0} {
      set swaps [dict merge $swaps $fresh]
      continue
    }
    set best ""
    dict for {cell twin} $cells {
      if {$best eq "" || [dict get $shared $cell] > [dict get $shared $best]} {
        set best $cell
      }
    }
    if {$best ne ""} {
      dict set swaps $best [dict get $cells $best]
    }
  }
  if {[dict size $swaps] == 0} {
    break
  }
  dict for {cell twin} $swaps {
    replace_cell $cell $twin
  }
}

# An endpoint that stays late has its other paths through the change under the target made faster too,
# because extraction can reorder paths that the estimate puts a few ps apart.
set stuck {}
foreach end [late_change_paths $change_pins $target $start_slack] {
  lappend stuck [get_property $end endpoint]
}
set stuck [lsort -unique $stuck]
if {[llength $stuck] > 0} {
  set swaps [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -through $change_pins -to $stuck \
                 -group_path_count 10000 -endpoint_path_count 10 -unique_paths_to_endpoint -slack_max $target] {
    set swaps [dict merge $swaps [swappable_cells $end]]
  }
  dict for {cell twin} $swaps {
    replace_cell $cell $twin
  }
}

# Paths that stay late are mended by a larger drive of the same function, on the added cells first and then on
# cells of the start. A larger cell keeps its origin and covers the fill on its right, and only an added cell
# may grow to the left instead, so no cell of the start moves. A swap is kept only where its endpoint gets
# faster and the worst path of the design does not get slower, because the larger input load slows the
# cell's driver and whatever else that driver feeds.
set drive_steps [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_(?:R|L|SL))$} $name -> function drive suffix]} {
      continue
    }
    set usable 1
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend drive_steps $function$suffix [list [drive_strength $drive] $name]
    }
  }
}
index_fill

global_route -start_incremental
set upsized [dict create]
set upsized_added 0
set upsized_start 0
set sizing_fill 0
set sizing_tries 0
set sizing_crowded 0
set sized_nets {}
for {set round 0} {$round < 3} {incr round} {
  set rejected [dict create]
  set endpoints {}
  foreach end [late_change_paths $change_pins $target $start_slack] {
    set endpoint [get_property $end endpoint]
    lappend endpoints [list [get_property $end slack] [get_full_name $endpoint] $endpoint]
  }
  set kept_before [dict size $upsized]
  foreach entry [lsort -real -index 0 $endpoints] {
    set endpoint [lindex $entry 2]
    set goal $target
    if {[dict exists $start_slack [lindex $entry 1]]} {
      set goal [expr {min($goal, [dict get $start_slack [lindex $entry 1]])}]
    }
    set path [find_timing_paths -path_delay max -scenes slow -through $change_pins -to $endpoint -group_path_count 1]
    set fresh {}
    set old {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output" || [get_property $pin slack_min] < 10.0} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $added_names $name]} {
        lappend fresh $name
      } else {
        lappend old $name
      }
    }

    foreach name [concat $fresh $old] {
      if {[endpoint_slack $endpoint] >= $goal} {
        break
      }
      if {[dict exists $rejected $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set twin [larger_twin [$master getName]]
      if {$twin eq ""} {
        continue
      }
      set extra [expr {[[$db findMaster $twin] getWidth] - [$master getWidth]}]
      set side right
      set cover [fill_beside $inst $extra right]
      if {$cover eq "" && [dict exists $added_names $name]} {
        set side left
        set cover [fill_beside $inst $extra left]
      }
      if {$cover eq ""} {
        dict set rejected $name 1
        incr sizing_crowded
        continue
      }

      incr sizing_tries
      set endpoint_before [endpoint_slack $endpoint]
      set worst_before [worst_setup]
      set location [$inst getLocation]
      replace_cell [get_cells $name] $twin
      if {$side eq "left"} {
        $inst setLocation [expr {[lindex $location 0] - $extra}] [lindex $location 1]
      }
      if {[endpoint_slack $endpoint] < $endpoint_before + 0.1 || [worst_setup] < $worst_before - 0.05} {
        replace_cell [get_cells $name] [$master getName]
        $inst setLocation {*}$location
        dict set rejected $name 1
        continue
      }

      set row [[$inst getBBox] yMin]
      foreach fill $cover {
        set index [lsearch -exact -index 2 [dict get $fill_by_row $row] $fill]
        dict set fill_by_row $row [lreplace [dict get $fill_by_row $row] $index $index]
        odb::dbInst_destroy $fill
        incr sizing_fill
      }
      if {![dict exists $upsized $name]} {
        dict set upsized $name [$master getName]
        if {[dict exists $added_names $name]} {
          incr upsized_added
        } else {
          incr upsized_start
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend sized_nets $net
        }
      }
    }
  }
  if {[dict size $upsized] == $kept_before} {
    break
  }
}

# Wider cells move their pins, so their nets are routed again.
foreach net [lsort -unique $sized_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
set steps [dict create]
dict for {name from} $upsized {
  dict incr steps "$from to [[[$block findInst $name] getMaster] getName]"
}
set summary "eco: $upsized_added added cells and $upsized_start cells of the start took a larger drive in\
$sizing_tries tries, $sizing_crowded more had no fill beside them, $sizing_fill fill cells made room"
if {[dict size $steps] > 0} {
  append summary " ([join [lmap {step count} $steps {string cat $count " " $step}] {, }])"
}
puts $summary

set late [late_change_paths $change_pins $target $start_slack]
set summary "eco: $late_before paths through the change were late before threshold swaps, [llength $late] after"
if {[llength $late] > 0} {
  set worst [lindex [lsort -real [lmap end $late {get_property $end slack}]] 0]
  append summary ", the worst at [format %.1f $worst] ps"
}
puts $summary

# Hold is mended at the data and scan inputs of new flops, at the scan inputs behind them, and on paths through
# the change, by a buffer at the endpoint. A new flop fed straight from a neighbouring register has almost no
# delay in front of it. The margin lies below the start's own hold slack, so a change that adds no flop and no
# short path gets no buffer.
proc short_endpoints {through to margin} {
  set ends {}
  foreach {option pins} [list -through $through -to $to] {
    if {[llength $pins] == 0} {
      continue
    }
    foreach end [find_timing_paths -path_delay min -scenes {fast shift_fast} $option $pins -group_path_count 10000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin] {
      dict set ends [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
    }
  }
  return [dict values $ends]
}

# A pool of spare flops asks for more, because a flat timing run at the chip reads hold inside a block a few ps
# worse than the block alone.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set hold_pins {}
foreach flop $flops {
  foreach pin {D SI} {
    lappend hold_pins [sta::db_to_sta_pin [$flop findITerm $pin]]
  }
}
foreach iterm $scan_followers {
  lappend hold_pins [sta::db_to_sta_pin $iterm]
}
set hold_buffers {}
for {set round 0} {$round < 6} {incr round} {
  set short [short_endpoints $change_pins $hold_pins $hold_margin]
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  set inserted {}
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [centre [$iterm getInst]] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}hold_ -net_name ${prefix}hold_net_
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    take_fill $buffer
    lappend inserted $buffer
    lappend added $buffer
    dict set added_masters [$buffer getName] [[$buffer getMaster] getName]
    dict set added_names [$buffer getName] 1
  }
  legalize_alone $inserted
  lappend hold_buffers {*}$inserted
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set short [short_endpoints $change_pins $hold_pins $hold_margin]
set summary "eco: [llength $hold_buffers] hold buffers, [llength $short] endpoints of the change under\
[format %.1f $hold_margin] ps of hold"
if {[llength $short] > 0} {
  set worst [lindex [lsort -real [lmap pin $short {get_property \
    [find_timing_paths -path_delay min -scenes {fast shift_fast} -to $pin -group_path_count 1] slack}]] 0]
  append summary ", the worst at [format %.1f $worst] ps"
}
puts $summary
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
read_final_parasitics $build_dir/final.spef
read_modes
report_stage final
# both modes, since a new flop or a hold buffer can shorten a path of either
puts [format "eco: final worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack_all_modes max] \
  [worst_slack_all_modes min]]

# footprint against the start
set moved 0
set removed 0
set resized [dict create]
set added_swaps 0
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
  regexp {_(R|L|SL)$} $master -> from
  regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> to
  if {$to ne $from} {
    dict incr resized "[dict get {R RVT L LVT SL SLVT} $from] to [dict get {R RVT L LVT SL SLVT} $to]"
  }
}
foreach inst $added {
  regexp {_(R|L|SL)$} [dict get $added_masters [$inst getName]] -> from
  regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> to
  if {$to ne $from} {
    incr added_swaps
  }
}
set resized_count [tcl::mathop::+ 0 {*}[dict values $resized]]
set reason ""
if {$resized_count > 0} {
  set reason " ([join [lmap {class count} $resized {string cat $count " " $class}] {, }]) on paths through the\
change under the target"
}
puts "eco: [llength $added] cells added ([expr {[llength $added] - [llength $flops] - [llength $hold_buffers]}]\
gates of the change, [llength $flops] flops in existing clock leaves and scan chains, [llength $hold_buffers] hold\
buffers), $moved moved, $removed removed, $resized_count resized$reason, $upsized_start upsized"
puts "eco: $added_swaps added cells took a faster threshold voltage, $removed_fill fill cells made room, $dead old\
cells left without loads"
