source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# Each corner's timing view is written in a session that holds that corner alone. With both loaded, the
# fast view takes the slow clock-to-output, which hides hold misses at the next level.
if {$step ne "fast"} {
  set libs $slow_libs
} else {
  set libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
}
foreach lib $libs {
  read_liberty $lib
}
open_stage final

# netlist, abstract and constraints
if {$step eq "views"} {
  set ::clock_tree_built 1
  read_sdc $::env(PD_SDC)
  write_sdc $handoff_dir/velella_rp.sdc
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

# timing view of the corner
# The driving cell of the clock port would be counted into every arc of the view, so the view is written
# from a copy of the constraints without the set_driving_cell lines.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name velella_rp_$step -cell_name velella_rp $handoff_dir/velella_rp_$step.lib
