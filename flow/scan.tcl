proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QN?x([1-4])_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc scan_twin {master} {
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name eq ""} {
    return $master
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$master getName]"
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# flop swap, run after the floorplan

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^(DFF|DH|DL|ASYNC|SDFH.*ASR)} [$master getName]] && [scan_twin_name [$master getName]] eq ""} {
      error "$name ([$master getName]) has no scan twin"
    }
    set twin [scan_twin $master]
    if {$twin eq $master} {
      continue
    }
    set clock [net_of $inst CLK]
    set data [net_of $inst D]
    set has_q [expr {[$inst findITerm Q] ne "NULL"}]
    set output [net_of $inst [expr {$has_q ? "Q" : "QN"}]]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    # Q-only flops keep their output polarity by an inverter on D, so no port loses its register.
    if {$has_q} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] ${name}_scan_d]
      set inverted_data [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data
      [$inverter findITerm Y] connect $inverted_data
      [$flop findITerm D] connect $inverted_data
      incr inverted
    } else {
      [$flop findITerm D] connect $data
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $inverted with an inverter on D"
  return $swapped
}

# clock domain of a flop: the port found by tracing its clock pin back through buffers and gates

proc clock_source {net} {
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
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [net_of $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [net_of $driver A]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
  error "clock trace from [$net getName] is too deep"
}

# A flop whose D comes straight from an asynchronous input or from another clock's register is the
# first stage of a synchronizer, and a chain must not end on it.

proc is_sync_first_stage {inst domain asynchronous_ports} {
  set net [net_of $inst D]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $asynchronous_ports [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[is_scan_flop $driver]} {
      return [expr {[clock_source [net_of $driver CLK]] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [net_of $driver A]
  }
  return 0
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain covers a horizontal stripe of its side: out along the lower half, back along the upper,
# so that it starts and ends at its own edge.

proc order_stripe {flops from_west} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set out [lrange $by_y 0 [expr {$half - 1}]]
  set back [lrange $by_y $half end]
  if {$from_west} {
    set out [lsort -integer -index 1 $out]
    set back [lsort -integer -decreasing -index 1 $back]
  } else {
    set out [lsort -integer -decreasing -index 1 $out]
    set back [lsort -integer -index 1 $back]
  }
  return [concat $out $back]
}

proc split_into_stripes {flops count} {
  set by_y [lsort -integer -index 2 $flops]
  set total [llength $by_y]
  set stripes {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend stripes [lrange $by_y $first $last]
  }
  return $stripes
}

proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next NULL
    if {$driver ne ""} {
      if {![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
        return
      }
      set input [$driver getFirstInput]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitching, run after the first global placement

# Registers that reset makes known, with their scores, from the list that scripts/reset_flops.py writes.

proc read_reset_flops {path} {
  set scores [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name clock score
    if {![string is integer -strict $score]} {
      close $file
      error "$path: cannot read the line '$line'"
    }
    dict set scores $name $score
  }
  close $file
  if {[dict size $scores] == 0} {
    error "$path lists no register"
  }
  return $scores
}

# A chain ends on a register that reset clears, so that scan_out is known from reset on in the functional
# mode. The known register nearest to the end of its own chain moves there. A chain that holds none trades
# its last register for the nearest known one of another chain on its clock, so that no length changes.

proc reset_score {entry reset_scores} {
  set name [string map {\\ {}} [[lindex $entry 0] getName]]
  if {[lindex $entry 3] || ![dict exists $reset_scores $name]} {
    return -1
  }
  return [dict get $reset_scores $name]
}

proc entry_distance {first second} {
  return [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
}

proc end_chains_on_reset_flops {chains reset_scores} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set orphans {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock flops
    set last [lindex $flops end]
    if {[reset_score $last $reset_scores] >= 0} {
      continue
    }
    set chosen -1
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set entry [lindex $flops $position]
      if {[reset_score $entry $reset_scores] < 0} {
        continue
      }
      set distance [entry_distance $entry $last]
      if {$chosen < 0 || $distance < $chosen_distance} {
        set chosen $position
        set chosen_distance $distance
      }
    }
    if {$chosen < 0} {
      lappend orphans $index
      continue
    }
    set entry [lindex $flops $chosen]
    set flops [concat [lreplace $flops $chosen $chosen] [list $entry]]
    lset chains $index [list $clock $flops]
    puts "scan: chain $index ends on [string map {\\ {}} [[lindex $entry 0] getName]], [format %.1f [expr {double($chosen_distance) / $microns}]] um from its last register"
  }
  foreach index $orphans {
    lassign [lindex $chains $index] clock flops
    set last [lindex $flops end]
    set donor -1
    for {set other 0} {$other < [llength $chains]} {incr other} {
      lassign [lindex $chains $other] other_clock other_flops
      if {$other == $index || $other_clock ne $clock} {
        continue
      }
      for {set position 0} {$position < [llength $other_flops] - 1} {incr position} {
        set entry [lindex $other_flops $position]
        if {[reset_score $entry $reset_scores] < 0} {
          continue
        }
        set distance [entry_distance $entry $last]
        if {$donor < 0 || $distance < $donor_distance} {
          set donor $other
          set donor_position $position
          set donor_distance $distance
        }
      }
    }
    if {$donor < 0} {
      error "scan chain $index holds no register that reset clears, and no other chain on $clock can give one"
    }
    lassign [lindex $chains $donor] donor_clock donor_flops
    set entry [lindex $donor_flops $donor_position]
    lset donor_flops $donor_position $last
    lset chains $donor [list $donor_clock $donor_flops]
    lset chains $index [list $clock [lreplace $flops end end $entry]]
    puts "scan: chain $index ends on [string map {\\ {}} [[lindex $entry 0] getName]] from chain $donor, which takes its last register, [format %.1f [expr {double($donor_distance) / $microns}]] um apart"
  }
  return $chains
}

proc stitch_scan_chains {chain_file core_clock timebase_clock core_chains west_chains asynchronous_ports reset_scores} {
  set block [ord::get_db_block]
  set core_box [$block getCoreArea]
  set centre_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]

  # flops by clock
  set core {}
  set timebase {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set domain [clock_source [net_of $inst CLK]]
    set entry [concat [list $inst] [flop_centre $inst] [is_sync_first_stage $inst $domain $asynchronous_ports]]
    if {$domain eq $core_clock} {
      lappend core $entry
    } elseif {$domain eq $timebase_clock} {
      lappend timebase $entry
    } else {
      error "[$inst getName] is clocked from $domain"
    }
  }

  # west and east sides in proportion to their chain counts
  set by_x [lsort -integer -index 1 $core]
  set west_count [expr {[llength $by_x] * $west_chains / $core_chains}]
  set west [lrange $by_x 0 [expr {$west_count - 1}]]
  set east [lrange $by_x $west_count end]
  set chains {}
  foreach stripe [split_into_stripes $west $west_chains] {
    lappend chains [list $core_clock [order_stripe $stripe 1]]
  }
  foreach stripe [split_into_stripes $east [expr {$core_chains - $west_chains}]] {
    lappend chains [list $core_clock [order_stripe $stripe 0]]
  }
  set from_west [expr {[llength $timebase] > 0 && [lindex [lsort -integer -index 1 $timebase] 0 1] < $centre_x}]
  lappend chains [list $timebase_clock [order_stripe $timebase $from_west]]

  set chains [end_chains_on_reset_flops $chains $reset_scores]

  # connect and record
  set file [open $chain_file w]
  puts $file "chain\tposition\tclock\tinstance\tmaster"
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] < 2} {
      error "scan chain $index has [llength $flops] flops"
    }
    # a synchronizer's first stage is moved away from the end of the chain
    if {[lindex $flops end 3]} {
      set flops [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $flops end-1]]]
    }
    if {[lindex $flops end 3]} {
      error "scan chain $index ends on synchronizer stage [[lindex $flops end 0] getName]"
    }
    if {[reset_score [lindex $flops end] $reset_scores] < 0} {
      error "scan chain $index ends on [[lindex $flops end 0] getName], which reset does not clear"
    }
    set previous [port_net scan_in\[$index\]]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in\[$index\]]
      [$block findBTerm scan_in\[$index\]] connect $previous
    }
    set position 0
    foreach entry $flops {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        [$inst findITerm QN] connect $previous
      }
      puts $file "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
      incr position
    }
    set out [$block findBTerm scan_out\[$index\]]
    set old [$out getNet]
    $out connect $previous
    remove_dead_driver $old
    puts "scan: chain $index on $clock, [llength $flops] flops"
    incr index
  }
  close $file
}

proc report_scan_enable {} {
  set worst 0
  set nets [list [port_net scan_en]]
  set sinks 0
  set stages 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst getFirstOutput] getNet]
          incr stages
        } else {
          incr sinks
        }
      }
    }
    set worst [expr {max($worst, $fanout)}]
  }
  puts "scan: scan_en reaches $sinks pins through $stages buffers, largest fanout in its tree $worst"
  return $worst
}
