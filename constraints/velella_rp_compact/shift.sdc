# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name tb_clk -period 10000 [get_ports tb_clk]
set_clock_uncertainty -setup 33 [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

# test controls
# Shift holds both test inputs high, so every flop takes its scan input and every reset comes straight from its pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has a typical view only, so its cells take twice the derate of the slow and fast libraries.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# every port against the shift clock of its domain
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set timebase_side [at_mean_arrival tb_clk]

# functional ports and the core reset
set core_inputs [get_ports {sch*_req_valid sch*_req_flow* sch*_req_bytes* sch*_req_tag* cnp*_valid cnp*_flow* cmu*_req_ready cmu*_fill_valid cmu*_fill_flow* cmu*_fill_data* cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready rst_n scan_en scan_mode}]
set core_outputs [get_ports {sch*_req_ready sch*_rsp_* cnp*_ready cmu*_req_valid cmu*_req_write cmu*_req_flow* cmu*_req_data* cmu*_fill_ready cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]
set_input_delay {*}$core_side -max 4000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 4000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# timebase reset
set_input_delay {*}$timebase_side -max 4000 [get_ports tb_rst_n]
set_input_delay {*}$timebase_side -min 0 [get_ports tb_rst_n]

# scan chains, chain 15 on the timebase clock
for {set chain 0} {$chain < 16} {incr chain} {
  set side [expr {$chain == 15 ? $timebase_side : $core_side}]
  set_input_delay {*}$side -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$side -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$side -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$side -min 0 [get_ports "scan_out\[$chain\]"]
}

# timebase toggle into the core
# The toggle passes the same two-flop synchronizer in shift, so the crossing keeps its functional bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]
