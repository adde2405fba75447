set corner $env(CLOCK_CORNER)
set limit_ps $env(CLOCK_LIMIT_PS)
set report_file $env(CLOCK_REPORT)
set env(PD_BUILD) [file dirname $env(CLOCK_DEF)]
source [file join [file dirname [info script]] .. flow settings.tcl]

# libraries of the corner
set libs {}
foreach lib $slow_libs {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  } elseif {$corner ne "slow"} {
    error "clock_report: unknown corner $corner"
  }
  lappend libs $lib
}
foreach lib $libs {
  read_liberty $lib
}

# layout and parasitics
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(CLOCK_DEF)
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
  read_spef $env(CLOCK_SPEF)
  set parasitics "extracted ($env(CLOCK_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# register clock pins of clk, by instance
set clock_pin_of [dict create]
foreach pin [get_pins [all_registers -clock clk -edge_triggered -clock_pins]] {
  dict set clock_pin_of [string map {\\ {}} [get_full_name [$pin instance]]] $pin
}
if {[dict size $clock_pin_of] == 0} {
  error "clock_report: no register is clocked by clk"
}

# Registers on the paths of data ports are found by walking the netlist from each port
# through combinational cells, inward from inputs and outward from outputs.
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

proc is_combinational {master} {
  return [expr {![$master isBlock] && ![is_register $master] && ![regexp {^ICG} [$master getName]]}]
}

proc port_registers {patterns} {
  set registers {}
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getIoType] [$bterm getNet]]
      }
    }
  }
  set seen [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] direction net
    if {[dict exists $seen $direction,[$net getName]]} {
      continue
    }
    dict set seen $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $master]} {
        lappend registers [string map {\\ {}} [$inst getName]]
      } elseif {[is_combinational $master]} {
        foreach other [$inst getITerms] {
          set further [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$further && [$other getNet] ne "NULL"} {
            lappend queue [list $direction [$other getNet]]
          }
        }
      }
    }
  }
  set pins {}
  foreach name [lsort -unique $registers] {
    if {[dict exists $::clock_pin_of $name]} {
      lappend pins [dict get $::clock_pin_of $name]
    }
  }
  return $pins
}

proc arrival_ps {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock_report: [get_full_name $pin] has no clock arrival ($value)"
  }
  return $value
}

proc summary {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival_ps $pin]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# groups
set data_ports {sch* cnp* cmu* cfg*}
set groups [list \
  "sch port registers" [port_registers {sch*}] \
  "port registers" [port_registers $data_ports] \
  "all registers" [dict values $clock_pin_of]]
set period [get_property [get_clocks clk] period]
set all_mean [lindex [summary [dict values $clock_pin_of]] 2]
set offset_limit [expr {max(0.05 * $period, 30.0)}]

set out [open $report_file w]
puts $out "clk insertion delay at the $corner corner, parasitics $parasitics"
puts $out "arrivals from the clock edge at the clk port, with the SDC's driving cell and late derate"
puts $out ""
puts $out [format "%-20s %9s %9s %9s %9s %9s %14s" group registers min_ps mean_ps max_ps skew_ps off_mean_ps]
set failures {}
foreach {name pins} $groups {
  if {[llength $pins] == 0} {
    lappend failures "$name: none found"
    continue
  }
  lassign [summary $pins] count minimum mean maximum
  set offset [expr {max($maximum - $all_mean, $all_mean - $minimum)}]
  puts $out [format "%-20s %9d %9.1f %9.1f %9.1f %9.1f %14.1f" $name $count $minimum $mean $maximum \
    [expr {$maximum - $minimum}] $offset]
  if {$name eq "sch port registers"} {
    set sch_max $maximum
    set sch_offset $offset
  }
}

# limits on the scheduler port registers
if {[info exists sch_max]} {
  if {$corner eq "slow" && $sch_max > $limit_ps} {
    lappend failures [format "sch port registers: insertion delay %.1f ps over %.1f ps" $sch_max $limit_ps]
  }
  if {$sch_offset > $offset_limit} {
    lappend failures [format "sch port registers: %.1f ps from the mean arrival, over %.1f ps" $sch_offset $offset_limit]
  }
}
puts $out ""
puts $out [format "limits: sch insertion delay %.1f ps at the slow corner, sch arrival within %.1f ps of the mean" \
  $limit_ps $offset_limit]
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
close $out

set file [open $report_file]
puts [read $file]
close $file
if {[llength $failures] > 0} {
  exit 1
}
