source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
read_corner_libraries
# a level with spare cells starts from the stage that placed them
open_stage [expr {[info exists ::env(PD_CTS_START)] && $::env(PD_CTS_START) ne "" ? $::env(PD_CTS_START) : "5_place"}]

read_sdc $::env(PD_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# port buffers
# Placement buffers every port but those under case analysis in the functional mode, which leaves the scan
# inputs bare. Each port that still meets a cell other than a buffer gets a buffer at its pin.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk tb_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location $location \
    -buffer_name port_buffer -net_name port_net
  lappend port_buffers [$bterm getName]
}
if {[llength $port_buffers] > 0} {
  detailed_placement
}
puts "cts: [llength $port_buffers] ports got a buffer: [lsort -dictionary $port_buffers]"

# SRAM clock pins off the tree
# Left on the clock, the twenty SRAMs get a tree of their own that reaches them well ahead of their
# registers. Their pins wait off the tree and join the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by clk"
  }
  $pin disconnect
  lappend macros $inst
}

# centre buffer
# The die centre lies between the inner columns of the two lanes, so the buffer that the root
# feeds stands on the centre line just north of the middle band, and the lanes branch from there.
set band_top 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $context_master} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {$band_top / double($dbu) + $macro_halo_y + 0.5}]
set centre [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk -location [list $centre_x $centre_y] \
  -buffer_name clk_centre -net_name clk_centre]
detailed_placement
set_dont_touch [get_cells [$centre getName]]
puts [format "cts: centre buffer %s at (%.2f %.2f) um" [$centre getName] {*}[lmap value [$centre getLocation] {expr {$value / double($dbu)}}]]

# tree on SLVT buffers
# The slew aim is higher than the builder's own, because each level it saves takes about 35 ps off the
# insertion delay. A BUFx12f root gave a mean insertion delay 14 ps shorter than a BUFx24, whose input
# load slows the port's driver.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_buffers -max_skew 30 -max_slew $cts_max_slew_ps \
  -apply_ndr none
report_cts

# SRAMs on the register tree
# Each SRAM gets a buffer of the size of its nearest leaf buffer, fed from that leaf's input, so that it is
# clocked at the level of the registers around it. Leaves behind a clock gate or on tb_clk are passed over.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc from_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      if {[from_clock_port $output]} {
        lappend leaves $inst
      }
      break
    }
  }
}
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$span < $distance} {
      set distance $span
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
    set parent [driver_of $feed]
    if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
      break
    }
    set feed [[$parent findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away" [$inst getName] [$buffer getName] [$nearest getName] \
    [expr {$distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# scheduler port registers a level ahead
# The specification holds the insertion delay of the sch port registers to 250 ps at the slow corner, about
# a buffer level under the tree's mean, and their arrival to within 5% of the period of that mean. Each leaf
# buffer that clocks such registers gets a BUFx8 twin, fed from the net one level up, which takes those
# registers over. Two levels up would clock them about 60 ps ahead of the mean, and a BUFx12f twin about
# 58 ps. An SLVT twin put the earliest of them 57.9 ps ahead of the mean, so the twin is LVT, which is 6 to
# 8 ps slower at the slow corner and keeps them well under 250 ps. The port registers are found as the clock
# report finds them, through combinational cells from the sch ports.
proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

set queue {}
foreach bterm [$block getBTerms] {
  if {[string match sch* [$bterm getName]]} {
    lappend queue [list [$bterm getIoType] [$bterm getNet]]
  }
}
set seen [dict create]
set port_registers [dict create]
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] direction net
  if {$net eq "NULL" || [dict exists $seen $direction,[$net getName]]} {
    continue
  }
  dict set seen $direction,[$net getName] 1
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      dict set port_registers [$inst getName] $inst
    } elseif {![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
      foreach other [$inst getITerms] {
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list $direction [$other getNet]]
        }
      }
    }
  }
}

# one twin for each leaf, sized by the registers that it takes over
proc twin_cell {count} {
  foreach {most cell} $::sch_twin_cells {
    if {$count <= $most} {
      return $cell
    }
  }
  error "no twin buffer is set for $count registers"
}

set by_leaf [dict create]
foreach inst [dict values $port_registers] {
  set pin [$inst findITerm CLK]
  dict lappend by_leaf [[driver_of [$pin getNet]] getName] $pin
}
set index 0
set moved 0
dict for {leaf_name pins} $by_leaf {
  set leaf [$block findInst $leaf_name]
  set parent [driver_of [[$leaf findITerm A] getNet]]
  if {![regexp {^BUF} [[$leaf getMaster] getName]] || $parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
    puts "cts: [llength $pins] sch port registers under $leaf_name stay on their leaf"
    continue
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [twin_cell [llength $pins]]] clkbuf_sch_$index]
  set net [odb::dbNet_create $block clknet_sch_$index]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$parent findITerm A] getNet]
  [$twin findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    incr moved
  }
  $twin setLocation {*}[$leaf getLocation]
  $twin setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
puts "cts: $moved sch port registers on $index twins one level up"

# twins tuned to one arrival
# Each twin takes the buffer, or the pair of buffers in series, that brings the latest of its registers
# nearest the set lead ahead of the mean register arrival. Placement estimates put the tree about 15 ps
# late, but each twin's offset from the mean within 3 ps of the extracted one.
if {[llength $sch_twin_choices] > 0} {
  set_propagated_clock [all_clocks]

  proc latest_sink {twin} {
    set latest 0.0
    foreach iterm [[[$twin findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
    return $latest
  }

  proc worst_sink_slew {twin} {
    set worst 0.0
    foreach iterm [[[$twin findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    return $worst
  }

  # a twin fed from the net of the given level above its leaf, through an optional first buffer
  proc set_twin {twin feed lead cell} {
    set block [ord::get_db_block]
    set name [$twin getName]
    set old_lead [$block findInst ${name}_lead]
    if {$old_lead ne "NULL"} {
      set lead_net [[$old_lead findITerm Y] getNet]
      odb::dbInst_destroy $old_lead
      odb::dbNet_destroy $lead_net
    }
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $feed
    $twin swapMaster [[ord::get_db] findMaster $cell]
    if {$lead ne ""} {
      set lead_inst [odb::dbInst_create $block [[ord::get_db] findMaster $lead] ${name}_lead]
      set lead_net [odb::dbNet_create $block clknet_${name}_lead]
      $lead_net setSigType CLOCK
      [$twin findITerm A] disconnect
      [$lead_inst findITerm A] connect $feed
      [$lead_inst findITerm Y] connect $lead_net
      [$twin findITerm A] connect $lead_net
      $lead_inst setLocation {*}[$twin getLocation]
      $lead_inst setPlacementStatus PLACED
    }
  }

  # nets from which each twin may be fed, from its leaf's parent up
  set twin_feeds [dict create]
  foreach twin [$block getInsts] {
    if {![regexp {^clkbuf_sch_\d+$} [$twin getName]]} {
      continue
    }
    set feeds [list [[$twin findITerm A] getNet]]
    while {[llength $feeds] < $sch_twin_levels} {
      set above [driver_of [lindex $feeds end]]
      if {$above eq "NULL" || ![regexp {^BUF} [[$above getMaster] getName]]} {
        break
      }
      lappend feeds [[$above findITerm A] getNet]
    }
    dict set twin_feeds [$twin getName] $feeds
  }

  # The twins' loads on the upper levels slow the whole tree, so a later pass aims at the mean that the
  # earlier one left.
  for {set pass 1} {$pass <= $sch_twin_passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [get_pins [all_registers -clock clk -edge_triggered -clock_pins]] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sch_twin_lead_ps}]

    dict for {name feeds} $twin_feeds {
      set twin [$block findInst $name]
      # A weak twin fed from high up can meet the target with a slow edge at its registers, so a level that sets
      # a slew bound takes the twin with the smallest slew where none keeps within it.
      set best {}
      set best_error inf
      set calmest {}
      set calmest_slew inf
      for {set level 1} {$level <= [llength $feeds]} {incr level} {
        foreach lead [concat [list ""] $sch_twin_leads] {
          foreach cell $sch_twin_choices {
            set_twin $twin [lindex $feeds $level-1] $lead $cell
            if {[info exists sch_twin_max_slew_ps]} {
              set slew [worst_sink_slew $twin]
              if {$slew < $calmest_slew} {
                set calmest [list $level $lead $cell]
                set calmest_slew $slew
              }
              if {$slew > $sch_twin_max_slew_ps} {
                continue
              }
            }
            set error [expr {abs([latest_sink $twin] - $target)}]
            if {$error < $best_error} {
              set best [list $level $lead $cell]
              set best_error $error
            }
          }
        }
      }
      if {$best eq ""} {
        set best $calmest
      }
      lassign $best level lead cell
      set_twin $twin [lindex $feeds $level-1] $lead $cell
      puts [format "cts: %s fed %d level%s up as %s%s, latest register %.1f ps from the target, slew %.1f ps" \
        [$twin getName] $level [expr {$level > 1 ? "s" : ""}] [expr {$lead eq "" ? "" : "$lead then "}] $cell \
        [expr {[latest_sink $twin] - $target}] [worst_sink_slew $twin]]
    }
  }
  detailed_placement
}

# timebase tree
# The tree builder can leave a clock of a few registers without a buffer, so such a clock gets one here.
set timebase_buffers 0
foreach iterm [[[$block findBTerm tb_clk] getNet] getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    incr timebase_buffers
  }
}
if {$timebase_buffers == 0} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net tb_clk -buffer_name tb_clk_root -net_name tb_clk_root
  detailed_placement
  puts "cts: tb_clk had no tree and got a root buffer"
}

# non-default rule on the trunk
# Nets between clock buffers get double spacing. The kit's width tables have no step at twice the least
# width, so a wider rule would fall back to tapered wire. Leaf nets keep the default rule, because there are
# several hundred of them among the densest logic.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets on the clock_trunk rule"

# scheduler port registers pulled into a band along the north edge
# A grade whose port budget leaves no room for a long wire moves each request queue or response register that
# placement left deeper than the band to the band's lower edge. This follows the tree, which a change to the
# placement would build anew, and the register keeps its leaf.
if {$sch_band_depth ne ""} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_low [expr {[$core yMax] - round($sch_band_depth * $dbu / $row_height) * $row_height}]
  set pulled 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_lane[01]\.(u_sch_queue\.|sch_rsp_)} [$inst getName]]} {
      lassign [$inst getLocation] x y
      if {$y < $band_low} {
        $inst setLocation $x $band_low
        incr pulled
      }
    }
  }
  detailed_placement
  puts [format "cts: %d scheduler port registers pulled up to %.2f um" $pulled [expr {$band_low / double($dbu)}]]
}

# timing against the built tree
# Read again with this flag set, the port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
if {$cts_hold_margin ne ""} {
  repair_timing -hold -hold_margin $cts_hold_margin
}
detailed_placement
check_placement
global_connect
save_stage 6_cts

estimate_parasitics -placement
report_stage 6_cts
