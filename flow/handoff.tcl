source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# netlist and abstract
if {$step eq "views"} {
  open_stage final
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/velella_rp.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/velella_rp.lef
  exit
}

# parasitics
# The kit has one set of extraction rules, for all corners, so a single extraction is written once for each
# corner, under that corner's name.
if {$step eq "spef"} {
  open_stage final
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  foreach corner {slow fast} {
    write_spef $handoff_dir/velella_rp_$corner.spef
  }
  exit
}

# Stand-alone constraints of one mode. The mode's SDC is copied line by line, comments included, except
# that the port reference, which the SDC takes from the machine's sign-off helper, is written out as the
# register clock pin that the helper chooses on this layout with both corners loaded. The SDC is read
# before the tree counts as built, so that its own references wait for the parasitics.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set source_sdc $::env(HANDOFF_SOURCE_SDC)
  read_corner_libraries
  open_stage final
  read_sdc $source_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/velella_rp_$corner.spef
  }
  set ::clock_tree_built 1

  set file [open $source_sdc]
  set lines [split [string trimright [read $file]] \n]
  close $file
  set text [list "# mode $mode of velella_rp, written from $source_sdc for the routed layout of $::env(HANDOFF_REVISION)"]
  foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
      set words [at_mean_arrival $clock]
      set at [lsearch $words -reference_pin]
      if {$at < 0} {
        error "handoff: $clock has no clock tree in $build_dir/final.odb"
      }
      set pin [get_full_name [lindex $words $at+1]]
      if {[llength [get_pins -quiet $pin]] != 1} {
        error "handoff: the reference pin $pin of $clock is not found again by its name"
      }
      foreach corner {slow fast} {
        puts [format "handoff: %s mean register arrival %.1f ps at %s, reference %s" \
          $clock [mean_clock_arrival $clock $corner] $corner $pin]
      }
      lappend text "${indent}# reference: the register clock pin nearest the mean arrival of $clock on this layout"
      lappend text "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      continue
    }
    # a file of the project that the SDC sources from its own folder is copied in its place
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> included]} {
      set file [open [file join [file dirname $source_sdc] $included]]
      lappend text "# from $included" {*}[split [string trimright [read $file]] \n]
      close $file
      continue
    }
    if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]\s*$} $line]} {
      lappend text "# scan_en is left free in this copy. OpenSTA passes no clock edge through an integrated clock gate"
      lappend text "# whose test enable is held at 1, so with the case analysis every register behind a gate goes"
      lappend text "# untimed. Left free, scan_en also times the functional inputs at the shift clock."
      continue
    }
    if {[regexp {^\s*[^#\s]} $line] && [regexp {\m(source|at_mean_arrival|mean_clock_arrival)\M} $line]} {
      error "handoff: $source_sdc needs a file or helper of the machine: $line"
    }
    lappend text $line
  }
  set file [open $::env(HANDOFF_SDC) w]
  puts $file [join $text \n]
  close $file
  exit
}

# Each corner's timing view is written in a session that holds that corner alone. With both loaded, the
# fast view takes the slow clock-to-output, which hides hold misses at the next level.
if {$step eq "slow"} {
  set libs $slow_libs
} elseif {$step eq "fast"} {
  set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
} else {
  error "handoff: unknown step $step"
}
foreach lib $libs {
  read_liberty $lib
}
open_stage final

# The driving cell of the clock port would be counted into every arc of the view, so the view is written
# from a copy of the mode's constraints without the set_driving_cell lines.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $handoff_dir/velella_rp_$step.spef
set view velella_rp_$::env(HANDOFF_MODE)_$step
write_timing_model -library_name $view -cell_name velella_rp $handoff_dir/$view.lib
