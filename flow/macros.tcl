source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# macros by lane and kind, in name order
foreach lane {0 1} {
  set context($lane) {}
  set tag($lane) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {lane\D{0,2}([01])\D} [$inst getName] -> lane]} {
    error "macro [$inst getName] belongs to no lane"
  }
  switch [$master getName] \
    $context_master {lappend context($lane) $inst} \
    $tag_master {lappend tag($lane) $inst} \
    default {error "unexpected macro [$inst getName] ([$master getName])"}
}
foreach lane {0 1} {
  if {[llength $context($lane)] != 8 || [llength $tag($lane)] != 2} {
    error "lane $lane has [llength $context($lane)] context and [llength $tag($lane)] tag macros"
  }
  set context($lane) [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $context($lane)]
  set tag($lane) [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $tag($lane)]
}
set context_master_db [[lindex $context(0) 0] getMaster]
set context_width [expr {[$context_master_db getWidth] / double($dbu)}]
set context_height [expr {[$context_master_db getHeight] / double($dbu)}]
set tag_master_db [[lindex $tag(0) 0] getMaster]
set tag_width [expr {[$tag_master_db getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master_db getHeight] / double($dbu)}]

# Macro origins sit on the row and M4 track grid in y (2.16 um) so that the pins meet tracks,
# and on the site and M1 grid in x (0.108 um).
set grid_x 0.108
set grid_y 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# columns across a lane, west to east: two facing pairs around their channels
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set tapped_gap [expr {$tapped_row_width + 2 * $macro_halo_x + 2 * $grid_x}]
set lane_width [expr {$core_width / 2}]
set stack_pitch [expr {$context_height + $grid_y}]
set band_height [expr {$context_height + $stack_pitch}]

if {[info exists tag_column] && $tag_column eq "centre"} {
  # Both lanes' tag columns face each other across a centre channel that holds one tapped row. Each stands a
  # grid step from its lane's inner data column, back to back, and so do the two pairs of data columns.
  set centre_half_gap [expr {$tapped_gap / 2}]
  set back_gap [expr {2 * $grid_x}]
  set pair_gap $back_gap
  set channel_width [expr {($lane_width - 4 * $context_width - $tag_width - $centre_half_gap - 2 * $back_gap) / 2}]
  if {$channel_width < $tapped_gap} {
    error [format "core is %.2f um wide, too narrow for the context and tag columns" $core_width]
  }
  set column_y [snap_down $south_band_height $grid_y]
  set tag_x [expr {$lane_width - $centre_half_gap - $tag_width}]
} else {
  set spare [expr {$lane_width - 4 * $context_width - 2 * $channel_width}]

  # The lanes' inner columns stand a grid step apart at the centre line unless both that gap and the pair gap
  # can hold tapped rows. Flush, their wide obstructions break the spacing rule, and a step lies within both
  # keep-outs, so it holds no row.
  if {$spare >= 2 * $tapped_gap} {
    set centre_half_gap [expr {$tapped_gap / 2}]
  } else {
    set centre_half_gap $grid_x
  }
  set pair_gap [expr {$spare - $centre_half_gap}]

  # On a narrow core the channels give up width first, as long as their rows still get taps.
  if {$pair_gap < $tapped_gap} {
    set pair_gap $tapped_gap
    set channel_width [expr {($lane_width - 4 * $context_width - $pair_gap) / 2}]
    if {$channel_width < $tapped_gap} {
      error [format "core is %.2f um wide, too narrow for the context columns" $core_width]
    }
  }

  # bands: tags against the north edge, context columns below them
  set tag_y [snap_down [expr {$core_height - $tag_height - $macro_halo_y - $row_height}] $grid_y]
  # The two macros of a bank pair stand a grid step apart, because stacked flush the pins next to the seam
  # can only be reached over the other macro's obstruction.
  set column_y [snap_down [expr {$tag_y - $tag_band_gap - $context_height - $stack_pitch}] $grid_y]
}
set column_x [list 0.0 \
  [expr {$context_width + $channel_width}] \
  [expr {2 * $context_width + $channel_width + $pair_gap}] \
  [expr {3 * $context_width + 2 * $channel_width + $pair_gap}]]
set column_orient {MY R0 MY R0}

# Lane 1 is the mirror image of lane 0, with every orientation flipped, so all pins still face a channel.
proc mirrored_x {lane x width} {
  global core_width grid_x
  if {$lane == 1} {
    set x [expr {$core_width - $x - $width}]
  }
  return [expr {min([snap_down $x $grid_x], [snap_down [expr {$core_width - $width}] $grid_x])}]
}

proc place_at {inst x y orient} {
  global core_x core_y
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc place_mirrored {inst lane x y orient width} {
  if {$lane == 1} {
    set orient [dict get {R0 MY MY R0} $orient]
  }
  place_at $inst [mirrored_x $lane $x $width] $y $orient
}

if {[info exists tag_x]} {
  # An M7 strap that straddles the edge of a macro's grid gets via arrays from both grids closer than the V6
  # rule allows. Back to back, the columns leave the power grid no offset clear of every edge, so the grid's
  # offset is given and each column moves outward by grid steps, from the centre, until its edges are clear.
  proc clear_of_straps {x width} {
    global macro_halo_x m7_strap_offset
    foreach edge [list [expr {$x - $macro_halo_x / 2}] [expr {$x + $width + $macro_halo_x / 2}]] {
      set from_centre [expr {fmod($edge - $m7_strap_offset + 100 * 5.4, 5.4)}]
      if {$from_centre <= 0.322 || $from_centre >= 5.4 - 0.322} {
        return 0
      }
    }
    return 1
  }

  proc clear_outward {x width step} {
    for {set count 0} {$count <= 30} {incr count} {
      set candidate [expr {$x + $count * $step}]
      if {[clear_of_straps $candidate $width]} {
        return $candidate
      }
    }
    error [format "no place within 30 steps of %.3f um keeps a macro clear of the M7 straps" $x]
  }

  # the outer macro's place at most a gap outward of the inner one, on the grid
  proc outward_of {lane nominal outer_width inner_x inner_width gap} {
    global grid_x
    if {$lane == 0} {
      return [expr {min($nominal, [snap_down [expr {$inner_x - $gap - $outer_width}] $grid_x])}]
    }
    return [expr {max($nominal, ceil(($inner_x + $inner_width + $gap) / $grid_x - 1e-6) * $grid_x)}]
  }

  foreach lane {0 1} {
    set step [expr {$lane == 0 ? -$grid_x : $grid_x}]
    # lane 1's tags snap east, so that the centre channel keeps its width
    set nominal [mirrored_x $lane $tag_x $tag_width]
    if {$lane == 1} {
      set nominal [expr {ceil(($core_width - $tag_x - $tag_width) / $grid_x - 1e-6) * $grid_x}]
    }
    set macro_x(tag) [clear_outward $nominal $tag_width $step]
    set tag_at($lane) $macro_x(tag)
    set macro_x(3) [outward_of $lane [mirrored_x $lane [lindex $column_x 3] $context_width] $context_width $macro_x(tag) $tag_width $back_gap]
    set macro_x(3) [clear_outward $macro_x(3) $context_width $step]
    set macro_x(2) [outward_of $lane [mirrored_x $lane [lindex $column_x 2] $context_width] $context_width $macro_x(3) $context_width $tapped_gap]
    set macro_x(2) [clear_outward $macro_x(2) $context_width $step]
    set macro_x(1) [outward_of $lane [mirrored_x $lane [lindex $column_x 1] $context_width] $context_width $macro_x(2) $context_width $back_gap]
    set macro_x(1) [clear_outward $macro_x(1) $context_width $step]
    set macro_x(0) [mirrored_x $lane 0.0 $context_width]
    if {![clear_of_straps $macro_x(0) $context_width]} {
      error "the column at the core edge meets an M7 strap: choose another strap offset"
    }
    set outer_channel [expr {abs($macro_x(1) - $macro_x(0)) - $context_width}]
    if {$outer_channel < $tapped_gap} {
      error [format "lane %d: the outer channel keeps %.2f um, less than a tapped row" $lane $outer_channel]
    }

    foreach column {0 1 2 3} {
      set orient [lindex $column_orient $column]
      if {$lane == 1} {
        set orient [dict get {R0 MY MY R0} $orient]
      }
      foreach level {0 1} {
        set inst [lindex $context($lane) [expr {2 * $column + $level}]]
        place_at $inst $macro_x($column) [expr {$column_y + $level * $stack_pitch}] $orient
      }
    }

    # tag macros stacked as the bank pairs are, pins facing the centre channel
    set orient [expr {$lane == 0 ? "MY" : "R0"}]
    place_at [lindex $tag($lane) 0] $macro_x(tag) $column_y $orient
    place_at [lindex $tag($lane) 1] $macro_x(tag) [expr {$column_y + $stack_pitch}] $orient
    set inner_channel_centre($lane) [expr {(min($macro_x(2), $macro_x(3)) + $context_width + max($macro_x(2), $macro_x(3))) / 2}]
    puts [format "macros: lane %d columns at %.3f %.3f %.3f %.3f um, tags at %.3f um" \
      $lane $macro_x(0) $macro_x(1) $macro_x(2) $macro_x(3) $macro_x(tag)]
  }
  set centre_channel [expr {$tag_at(1) - $tag_at(0) - $tag_width}]
  if {$centre_channel < $tapped_gap} {
    error [format "the centre channel keeps %.2f um, less than a tapped row" $centre_channel]
  }
  puts [format "macros: centre channel %.3f um" $centre_channel]
} else {
  foreach lane {0 1} {
    foreach column {0 1 2 3} {
      foreach level {0 1} {
        set inst [lindex $context($lane) [expr {2 * $column + $level}]]
        place_mirrored $inst $lane [lindex $column_x $column] [expr {$column_y + $level * $stack_pitch}] \
          [lindex $column_orient $column] $context_width
      }
    }

    # tag macros flank the pair gap above the inner columns, pins facing the gap
    set gap_west [expr {[lindex $column_x 1] + $context_width}]
    set gap_east [lindex $column_x 2]
    place_mirrored [lindex $tag($lane) 0] $lane [expr {$gap_west - $tag_width}] $tag_y MY $tag_width
    place_mirrored [lindex $tag($lane) 1] $lane $gap_east $tag_y R0 $tag_width
  }
}

if {![info exists tag_x]} {
  puts [format "macros: columns at %s um, channels %.2f um, pair gap %.2f um, centre gap %.2f um" \
    [join [lmap x $column_x {format %.2f $x}] " "] $channel_width $pair_gap [expr {2 * $centre_half_gap}]]
}
puts [format "macros: south band %.2f um, middle band %.2f um, north band %.2f um" \
  $column_y $band_height [expr {$core_height - $column_y - $band_height}]]

# The lane's copies of the parameters and of the time sit on its spine, in the pair gap halfway down the
# middle band. Left free, the placer pulled lane 0's copies toward the configuration unit at the east edge
# and its sweeper with them.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach lane {0 1} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match lane${lane}_params* [$inst getName]] || [string match lane${lane}_now* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength $members] == 0} {
    error "no parameter or time copies found for lane $lane"
  }
  set side [expr {sqrt($area / $copy_density)}]
  set spine_x [expr {[lindex $column_x 1] + $context_width + $pair_gap / 2}]
  if {$lane == 1} {
    set spine_x [expr {$core_width - $spine_x}]
  }
  if {[info exists tag_x]} {
    # with no pair gap, the spine is the inner data channel
    set spine_x $inner_channel_centre($lane)
  }
  set spine_y [expr {$column_y + $band_height / 2}]
  set x_low [expr {$core_x + [snap [expr {$spine_x - $side / 2}] $site_width]}]
  set y_low [expr {$core_y + [snap [expr {$spine_y - $side / 2}] $row_height]}]
  set x_high [expr {$x_low + [snap $side $site_width]}]
  set y_high [expr {$y_low + [snap $side $row_height]}]
  set region [odb::dbRegion_create $block lane${lane}_copies]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_copies]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "macros: lane %d copies, %d registers in (%.2f %.2f) to (%.2f %.2f) um" \
    $lane [llength $members] $x_low $y_low $x_high $y_high]
}

# rows cut around the macros with their keep-out, then taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_macros
