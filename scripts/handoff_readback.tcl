source [file join [file dirname [info script]] .. flow settings.tcl]
set folder $::env(READBACK_DIR)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set sdc $::env(READBACK_SDC)
set label "$::env(READBACK_REVISION) $mode $corner"

foreach lib $slow_libs {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
read_verilog $folder/velella_rp.v
link_design velella_rp
read_spef $folder/velella_rp_$corner.spef

puts "readback: sdc begin"
read_sdc $sdc
puts "readback: sdc end"
set_propagated_clock [all_clocks]

# slack of each check, from the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "readback: $label has no $check path"
    exit 1
  }
}

# An endpoint that check_setup calls unconstrained must still have a path with a slack, as the reset inputs do,
# which have no clock and only a set_max_delay.
set listing [file join $::env(READBACK_WORK) unconstrained_${mode}_$corner.txt]
check_setup -unconstrained_endpoints -verbose > $listing
set file [open $listing]
set lines [split [read $file] \n]
close $file
set bounded 0
set loose {}
foreach line $lines {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set slack ""
  if {$pin ne ""} {
    set path [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {$path ne ""} {
      set slack [get_property $path slack]
    }
  }
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    incr bounded
  } else {
    lappend loose $name
  }
}

# worst hold from an input port, for the port budgets
set path [lindex [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] 0]
if {$path ne ""} {
  puts [format "readback: %s: input hold %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts [format "readback: %s: setup %.1f ps, hold %.1f ps, %d endpoints without a clock, %d of them bounded by an exception" \
  $label $setup $hold [expr {$bounded + [llength $loose]}] $bounded]
foreach name [lrange $loose 0 9] {
  puts "readback: $label: $name is unconstrained"
}
if {[llength $loose] > 0 || $setup < 0 || $hold < 0} {
  puts "readback: $label FAIL"
  exit 1
}
puts "readback: $label PASS"
exit 0
