source [file join [file dirname [info script]] common.tcl]
open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set centre_x [expr {$die_width / 2}]

# middle band, where context columns stand against the west and east edges
set band_low $die_height
set band_high 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $context_master} {
    set box [$inst getBBox]
    set band_low [expr {min($band_low, [$box yMin] / double($dbu))}]
    set band_high [expr {max($band_high, [$box yMax] / double($dbu))}]
  }
}
set band_low [expr {$band_low - $macro_halo_y}]
set band_high [expr {$band_high + $macro_halo_y}]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [lrange [$grid getGridPatternX 0] 0 2]
  }
  return [lrange [$grid getGridPatternY 0] 0 2]
}

# Pins of a group are spread evenly over the stretch from first to last, in the order given,
# centred on the stretch where they need less than the preferred pitch.
proc place_pin_row {names edge first last pitch} {
  global dbu die_width die_height vertical_pin_layer horizontal_pin_layer
  set layer [expr {$edge in {north south} ? $vertical_pin_layer : $horizontal_pin_layer}]
  lassign [track_grid $layer] origin count step
  set track [expr {$step / double($dbu)}]
  set origin [expr {$origin / double($dbu)}]
  set count [llength $names]
  set span [expr {abs($last - $first)}]
  set pitch [expr {min($pitch, $span / max($count - 1, 1))}]
  # A little slack before the floor, because 0.288 / 0.048 comes out just under 6 and would lose a track.
  set pitch [expr {floor($pitch / $track + 1e-6) * $track}]
  if {$pitch < 2 * $track} {
    error "[lindex $names 0] and [expr {$count - 1}] more do not fit on the $edge edge"
  }
  set direction [expr {$last >= $first ? 1 : -1}]
  set start [expr {($first + $last) / 2.0 - $direction * $pitch * ($count - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $direction * $index * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $track) * $track}]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# snapping a pin's centre inside the die edge is expected, not worth a message each
suppress_message PPL 70

# north: scheduler ports over each lane, lane 1 mirrored; clock and reset at the centre
set lane_margin 4.32
foreach lane {0 1} {
  set names [ports sch${lane}_req_valid sch${lane}_req_ready sch${lane}_req_flow* sch${lane}_req_bytes* \
    sch${lane}_req_tag* sch${lane}_rsp_valid sch${lane}_rsp_grant sch${lane}_rsp_flow* sch${lane}_rsp_tag*]
  set outer [expr {$lane == 0 ? $lane_margin : $die_width - $lane_margin}]
  set inner [expr {$lane == 0 ? $centre_x - $lane_margin : $centre_x + $lane_margin}]
  place_pin_row $names north $outer $inner $north_pin_pitch
}
place_pin_row {clk rst_n} north [expr {$centre_x - 1}] [expr {$centre_x + 1}] $north_pin_pitch

# south: context memory ports over each lane, lane 1 mirrored
foreach lane {0 1} {
  set names [ports cmu${lane}_req_valid cmu${lane}_req_ready cmu${lane}_req_write cmu${lane}_req_flow* \
    cmu${lane}_req_data* cmu${lane}_fill_valid cmu${lane}_fill_ready cmu${lane}_fill_flow* cmu${lane}_fill_data*]
  set outer [expr {$lane == 0 ? $lane_margin : $die_width - $lane_margin}]
  set inner [expr {$lane == 0 ? $centre_x - $lane_margin : $centre_x + $lane_margin}]
  place_pin_row $names south $outer $inner [expr {[info exists south_pin_pitch] ? $south_pin_pitch : $edge_pin_pitch}]
}

# west: CNP ports beside the north band, test ports beside the south band
set west_scan {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend west_scan scan_in\[$chain\] scan_out\[$chain\]
}
place_pin_row [ports cnp0_valid cnp0_ready cnp0_flow* cnp1_valid cnp1_ready cnp1_flow*] west \
  [expr {$core_high - $lane_margin}] [expr {$band_high + $lane_margin}] $edge_pin_pitch
place_pin_row [concat scan_en scan_mode $west_scan] west \
  [expr {$band_low - $lane_margin}] [expr {$core_low + $lane_margin}] $edge_pin_pitch

# east: timebase and test ports beside the north band, configuration stream beside the south band
set east_scan {}
foreach chain {8 9 10 11 12 13 14 15} {
  lappend east_scan scan_in\[$chain\] scan_out\[$chain\]
}
place_pin_row [concat tb_clk tb_rst_n $east_scan] east \
  [expr {$core_high - $lane_margin}] [expr {$band_high + $lane_margin}] $edge_pin_pitch
place_pin_row [ports cfg_in_valid cfg_in_last cfg_in_ready cfg_in_data* cfg_out_valid cfg_out_last cfg_out_ready cfg_out_data*] east \
  [expr {$band_low - $lane_margin}] [expr {$core_low + $lane_margin}] $edge_pin_pitch

# The scheduler's output registers are held in a strip under their lane's pins, because their only load is
# the port and the placer would leave them anywhere between the W stage and the north edge.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach lane {0 1} {
  set registers {}
  set west $die_width
  set east 0.0
  foreach bterm [$block getBTerms] {
    if {![string match sch${lane}_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set west [expr {min($west, [$box xMin] / double($dbu))}]
    set east [expr {max($east, [$box xMax] / double($dbu))}]
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "[$bterm getName] has no driver"
      }
      if {[regexp {^SDF} [[$driver getMaster] getName]]} {
        lappend registers $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        error "[$bterm getName] is driven by [$driver getName], not by a register"
      }
      set net [[$driver getFirstInput] getNet]
    }
  }
  set region [odb::dbRegion_create $block lane${lane}_scheduler_outputs]
  set depth [expr {4 * $row_height}]
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round(($core_high - $depth) * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($core_high * $dbu)}]
  set group [odb::dbGroup_create $region lane${lane}_scheduler_outputs]
  foreach register [lsort -unique $registers] {
    $group addInst $register
  }
  puts [format "pins: lane %d scheduler outputs, %d registers from %.2f to %.2f um" \
    $lane [llength [lsort -unique $registers]] $west $east]
}

# every signal port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

save_stage 3_pins
