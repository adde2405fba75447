# clock skew at the endpoints that hold buffers serve, by kind of endpoint, at the fast corner
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $flow_dir/timing.tcl
read_corner_libraries
read_db $::env(CAUSES_ODB)
set ::clock_tree_built 1
read_modes
read_final_parasitics $::env(CAUSES_SPEF)

set block [ord::get_db_block]

# endpoints behind each chain of hold buffers
proc chain_sinks {inst} {
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set current [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set net [[$current findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match hold* [$sink getName]]} {
        lappend frontier $sink
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_arrival {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$name"]
      if {[llength $pin] == 1} {
        set value [get_property $pin arrival_min_rise]
        if {[string is double -strict $value]} {
          return $value
        }
      }
    }
  }
  return ""
}

set kinds [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach iterm [chain_sinks $inst] {
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[string match fakeram* $master]} {
      set kind "sram input"
    } elseif {[string match SDF* $master] && $pin_name eq "SI"} {
      set kind "scan input"
    } elseif {[string match SDF* $master]} {
      set kind "register data"
    } else {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ {}} [$sink getName]]/$pin_name"]
    if {[llength $pin] != 1} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes {fast shift_fast} -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set start [get_property $path startpoint]
    set start_inst [$block findInst [string map {\\ {}} [get_full_name [$start instance]]]]
    if {$start_inst eq "NULL"} {
      continue
    }
    set launch [clock_arrival $start_inst]
    set capture [clock_arrival $sink]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    dict lappend kinds $kind [expr {$capture - $launch}]
  }
}
dict for {kind skews} $kinds {
  set skews [lsort -real $skews]
  set count [llength $skews]
  set later 0
  foreach skew $skews {
    if {$skew > 10.0} {
      incr later
    }
  }
  puts [format "causes: %-14s %5d endpoints, capture clock minus launch clock: median %.1f ps, %d over 10 ps" \
    $kind $count [lindex $skews [expr {$count / 2}]] $later]
}
