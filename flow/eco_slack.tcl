source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing.tcl
source $flow_dir/eco_timing.tcl
read_corner_libraries
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_modes
read_final_parasitics $::env(ECO_START_SPEF)

# The pins that a gate patch rewires, on the routed layout that it was found on, and the slack of every
# register behind them before the change.
set block [ord::get_db_block]
set file [open $::env(ECO_PATCH)]
set patch [split [string trim [read $file]] \n]
close $file
set reached {}
foreach line $patch {
  lassign [split $line] kind name pin
  if {$kind eq "rewire"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the patch names $name, which the layout does not hold"
    }
    lappend reached [sta::db_to_sta_pin [$inst findITerm $pin]]
  }
}
if {[llength $reached] == 0} {
  error "the patch rewires no pin"
}
set ends [reached_endpoints $reached]
set slacks [endpoint_slacks $ends]
write_slacks $::env(ECO_SLACK) [list $slacks] {slack_ps}
puts "eco_slack: [llength $reached] rewired pins reach [dict size $ends] endpoints, worst setup [worst_of $slacks max] ps\
at the slow corner, worst hold [worst_of $slacks min] ps at the fast corner"
