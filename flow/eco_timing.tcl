# registers and outputs that paths through the pins reach, by name
proc reached_endpoints {pins} {
  set ends [dict create]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -scenes {slow fast shift_slow shift_fast} -through $pins \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $end endpoint]
      dict set ends [get_full_name $pin] $pin
    }
  }
  return $ends
}

# Worst setup at the slow scenes and worst hold at the fast scenes of each endpoint, both modes, over every
# path to it and not only those through the change.
proc endpoint_slacks {ends} {
  set slacks [dict create]
  dict for {name pin} $ends {
    foreach {side scenes} {max {slow shift_slow} min {fast shift_fast}} {
      set paths [find_timing_paths -path_delay $side -scenes $scenes -to $pin -group_path_count 1]
      if {[llength $paths] > 0} {
        dict set slacks $side $name [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $slacks
}

proc worst_of {slacks side} {
  if {![dict exists $slacks $side]} {
    return "-"
  }
  return [format %.1f [lindex [lsort -real [dict values [dict get $slacks $side]]] 0]]
}

# one line an endpoint and side, with the slack of each set
proc write_slacks {path slack_sets titles} {
  set file [open $path w]
  puts $file [join [concat side endpoint $titles] \t]
  foreach side {max min} {
    set names {}
    foreach slacks $slack_sets {
      if {[dict exists $slacks $side]} {
        lappend names {*}[dict keys [dict get $slacks $side]]
      }
    }
    foreach name [lsort -unique $names] {
      set row [list [dict get {max setup min hold} $side] $name]
      foreach slacks $slack_sets {
        lappend row [expr {[dict exists $slacks $side $name] ? [format %.1f [dict get $slacks $side $name]] : "-"}]
      }
      puts $file [join $row \t]
    }
  }
  close $file
}
