# worst setup path of each path class on a routed layout, for the run records
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $flow_dir/timing.tcl
read_corner_libraries
read_db $::env(CLASSES_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASSES_SPEF)

set context_macros [get_cells -hierarchical {u_lane*.u_ctx_store.*u_macro}]
set tag_macros [get_cells -hierarchical {u_lane*.u_tag_store.*u_macro}]
set classes [list \
  sch_ports_in [list -from [get_ports {sch*_req_*}]] \
  sch_ports_out [list -to [get_ports {sch*_req_ready sch*_rsp_*}]] \
  other_ports_in [list -from [get_ports {cnp*_valid cnp*_flow* cmu*_req_ready cmu*_fill_* cfg_in_* cfg_out_ready}]] \
  other_ports_out [list -to [get_ports {cnp*_ready cmu*_req_* cmu*_fill_ready cfg_in_ready cfg_out_*}]] \
  bank_to_operands [list -from $context_macros] \
  tags_out [list -from $tag_macros] \
  rate_cut_last [list -from [get_cells {u_lane*.u_rate_pipe.x2_cut_*}]] \
  arbiter_grant [list -to [get_cells {u_lane*.u_arbiter.a_slot* u_lane*.u_arbiter.last_cnp*}]] \
  macro_inputs [list -to [concat $context_macros $tag_macros]] \
  any [list]]

foreach {name selection} $classes {
  puts "class: $name"
  set ends [find_timing_paths -path_delay max -scenes slow {*}$selection -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "class_violating: $name [llength $ends]"
  report_checks -path_delay max -scenes slow {*}$selection -format full_clock_expanded -fields {input_pin} -digits 2 -group_path_count 1 -sort_by_slack
}
