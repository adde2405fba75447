source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
open_stage 5_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare cells and tie nets from the plan
set file [open $build_dir/spare_plan.txt]
set plan [split [string trim [read $file]] \n]
close $file
set spares {}
set flops {}
set start_at [dict create]
set chain_hint [dict create]
foreach line $plan {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell - register {
      lassign $words kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "cannot make $name of $master"
      }
      lappend spares $inst
      if {$kind eq "register"} {
        lappend flops $inst
      }
    }
    place {
      lassign $words - name x y
      dict set start_at $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    }
    output {
      lassign $words - name pin net
      [[$block findInst $name] findITerm $pin] connect [odb::dbNet_create $block $net]
    }
    input {
      lassign $words - name pin kind cell source net
      if {$kind eq "new"} {
        set found [$block findNet $net]
      } elseif {$cell eq "-"} {
        set found [port_net $source]
      } else {
        error "the spare plan names an old cell's net: $line"
      }
      [[$block findInst $name] findITerm $pin] connect $found
    }
    chain {
      lassign $words - name chain
      dict set chain_hint $name $chain
    }
    default {
      error "cannot read the spare plan line: $line"
    }
  }
}

# free stretches of the rows around the groups, in database units
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set near 0
  dict for {name start} $start_at {
    if {abs([$box yMin] - [lindex $start 1]) <= 9 * $row_height} {
      set near 1
      break
    }
  }
  if {$near} {
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $spares $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $free $y]} {
      continue
    }
    set runs {}
    foreach run [dict get $free $y] {
      lassign $run left right
      if {[$box xMax] <= $left || [$box xMin] >= $right} {
        lappend runs $run
        continue
      }
      if {[$box xMin] > $left} {
        lappend runs [list $left [$box xMin]]
      }
      if {[$box xMax] < $right} {
        lappend runs [list [$box xMax] $right]
      }
    }
    dict set free $y $runs
  }
}

# Each spare takes the free stretch nearest to its group's planned centre that holds it, within eight rows
# above or below, at the site nearest to that centre.
proc take_site {inst} {
  lassign [dict get $::start_at [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row runs} $::free {
    if {abs($row - $y) > 8 * $::row_height} {
      continue
    }
    foreach run $runs {
      lassign $run left right
      if {$right - $left < $width} {
        continue
      }
      set at [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set at [expr {$left + (($at - $left) / $::site_width) * $::site_width}]
      set distance [expr {abs($at + $width / 2 - $x) + abs($row + $::row_height / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $run $at]
      }
    }
  }
  if {$best eq ""} {
    error "no free site near the planned centre of [$inst getName]"
  }
  lassign $best - row run at
  $inst setOrient [dict get $::row_orient $row]
  $inst setLocation $at $row
  $inst setPlacementStatus PLACED
  set runs [dict get $::free $row]
  set index [lsearch -exact $runs $run]
  set pieces {}
  if {$at > [lindex $run 0]} {
    lappend pieces [list [lindex $run 0] $at]
  }
  if {$at + $width < [lindex $run 1]} {
    lappend pieces [list [expr {$at + $width}] [lindex $run 1]]
  }
  dict set ::free $row [lreplace $runs $index $index {*}$pieces]
}

foreach inst $spares {
  take_site $inst
}

# legalization around the spares
set before [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $spares $inst] < 0} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
check_placement
set moved 0
set moved_far 0.0
dict for {name location} $before {
  set now [[$block findInst $name] getLocation]
  if {$now ne $location} {
    incr moved
    set moved_far [expr {max($moved_far, abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1]))}]
  }
}
set spare_far 0.0
foreach inst $spares {
  lassign [centre $inst] x y
  lassign [dict get $start_at [$inst getName]] start_x start_y
  set spare_far [expr {max($spare_far, hypot($x - $start_x, $y - $start_y))}]
}
puts [format "spares: %d cells placed, %d cells of the layout moved by legalization, the farthest %.2f um;\
the farthest spare stands %.2f um from its group's planned centre" [llength $spares] $moved \
  [expr {$moved_far / $dbu}] [expr {$spare_far / $dbu}]]

# Each spare flop joins the chain that the plan gives it, behind the nearest register of that chain, or ahead of
# it where that register ends the chain, so that every chain still ends on a register that reset clears. It
# takes that register's scan enable. Its clock is the root net clk, so the tree builds it in with the
# registers around it. The nearest register's clock net is not taken, because it can come from a clock gate,
# which would stop the spare flop whenever that gate's enable is low.
set file [open $build_dir/5_place_chains.tsv]
set chains [split [string trim [read $file]] \n]
close $file
foreach flop $flops {
  set wanted [dict get $chain_hint [$flop getName]]
  lassign [centre $flop] x y
  set nearest ""
  foreach row [lrange $chains 1 end] {
    lassign [split $row \t] chain - clock name
    if {$chain ne $wanted} {
      continue
    }
    if {$clock ne "clk"} {
      error "[$flop getName] is to join chain $wanted, which is on $clock"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name of chain $chain is not in the layout"
    }
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_name $name
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "chain $wanted holds no register for [$flop getName]"
  }
  [$flop findITerm SE] connect [net_of $nearest SE]

  set index [lsearch -exact [lmap row $chains {lindex [split $row \t] 3}] $nearest_name]
  lassign [split [lindex $chains $index] \t] chain position clock
  lassign [split [lindex $chains [expr {$index + 1}]] \t] next_chain next_position - next_name
  if {$next_chain eq $chain && $next_position == $position + 1} {
    set follower [$block findInst $next_name]
    incr index
    incr position
    set place "between $nearest_name and $next_name"
  } else {
    set follower $nearest
    set place "ahead of $nearest_name, which ends the chain"
  }
  set output [odb::dbNet_create $block [$flop getName]_scan_q]
  [$flop findITerm QN] connect $output
  set scan_in [$follower findITerm SI]
  [$flop findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect $output

  set row [join [list $chain $position clk [$flop getName] [[$flop getMaster] getName]] \t]
  set chains [linsert $chains $index $row]
  for {set later [expr {$index + 1}]} {$later < [llength $chains]} {incr later} {
    set fields [split [lindex $chains $later] \t]
    if {[lindex $fields 0] ne $chain} {
      break
    }
    lset fields 1 [expr {[lindex $fields 1] + 1}]
    lset chains $later [join $fields \t]
  }
  puts [format "spares: %s in chain %s %s, %.1f um away" [$flop getName] $chain $place \
    [expr {$nearest_distance / double($dbu)}]]
}
set file [open $build_dir/scan_chains.tsv w]
puts $file [join $chains \n]
close $file

# Repair and sizing must leave the spares as planned, since a later change in metal only finds them by name
# and master.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[regexp {^spare_g\d+_tie$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

global_connect
check_placement
save_stage 5_spares
