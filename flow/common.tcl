set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# a grade of the design adds and overrides settings of its own
if {[info exists ::env(PD_SETTINGS)] && $::env(PD_SETTINGS) ne ""} {
  source $::env(PD_SETTINGS)
}
set_thread_count $thread_count

proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
