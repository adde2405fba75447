set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# slow corner, every threshold voltage, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# The layout swaps every flop for its scan twin, so only DFFHQN (twin SDFH) may be used. DFFHQx4 has no twin,
# and the falling-edge and asynchronous flops and the latches serve nothing here. The xp and x1p sizes are barred
# as in placement and repair.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names and places, for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart but optimized across their borders give the same cells, grouped for counting. That netlist
# is for the count only, because its names no longer match the stages that equivalence is guided by.
if {$::env(SYNTH_UNITS)} {
  set_keep_hierarchy -all -across
}

set parameters {}
if {$::env(MQ_DEPTH) ne ""} {
  lappend parameters -parameter MQ_DEPTH=$::env(MQ_DEPTH)
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay even where their enable is constant
if {$::env(SYNTH_UNITS)} {
  set_dont_touch [get_cells -hierarchical u_icg]
} else {
  set_dont_touch [get_cells *.u_icg]
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells_by_module.txt
write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v

# figures for the run records
set figures [dict create]
set results [open $out_dir/results.txt]
foreach line [split [read $results] \n] {
  if {[regexp {^(cells|registers|area|worst slack) (-?[0-9.]+)$} $line -> name value]} {
    dict set figures [string map {" " _} $name] $value
  }
}
close $results
set estimate [open $out_dir/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
dict set figures estimated_slack [tcl::mathfunc::min {*}[lmap {match value} $slacks {set value}]]
set json [open $out_dir/figures.json w]
puts $json "{[join [lmap {name value} $figures {format {"%s": %s} $name $value}] {, }]}"
close $json
