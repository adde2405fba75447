# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# timebase clock
create_clock -name tb_clk -period 6400 [get_ports tb_clk]
set_clock_uncertainty -setup 33 [get_clocks tb_clk]
set_clock_uncertainty -hold 8 [get_clocks tb_clk]

# test controls
# Both test inputs are held low outside test, so shift paths and the reset bypass are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scheduler, north edge
set sch_inputs [get_ports {sch*_req_valid sch*_req_flow* sch*_req_bytes* sch*_req_tag*}]
set sch_outputs [get_ports {sch*_req_ready sch*_rsp_*}]
set_input_delay {*}$outside -max 722 $sch_inputs
set_input_delay {*}$outside -min 0 $sch_inputs
set_output_delay {*}$outside -max 722 $sch_outputs
set_output_delay {*}$outside -min 0 $sch_outputs

# cnp, west edge
set cnp_inputs [get_ports {cnp*_valid cnp*_flow*}]
set cnp_outputs [get_ports {cnp*_ready}]
set_input_delay {*}$outside -max 445 $cnp_inputs
set_input_delay {*}$outside -min 0 $cnp_inputs
set_output_delay {*}$outside -max 445 $cnp_outputs
set_output_delay {*}$outside -min 0 $cnp_outputs

# context memory, south edge
set cmu_inputs [get_ports {cmu*_req_ready cmu*_fill_valid cmu*_fill_flow* cmu*_fill_data*}]
set cmu_outputs [get_ports {cmu*_req_valid cmu*_req_write cmu*_req_flow* cmu*_req_data* cmu*_fill_ready}]
set_input_delay {*}$outside -max 555 $cmu_inputs
set_input_delay {*}$outside -min 0 $cmu_inputs
set_output_delay {*}$outside -max 555 $cmu_outputs
set_output_delay {*}$outside -min 0 $cmu_outputs

# configuration stream, east edge
set cfg_inputs [get_ports {cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]
set_input_delay {*}$outside -max 500 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 500 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# scan chains
# The chain ports carry data only in shift, which times them. Outside it scan_in is tied low, and scan_out
# follows the last flop of its chain unread, so its wire is only bounded to a core cycle. Until the layout puts
# in the scan flops, these ports reach no flop and need nothing.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
  set_case_analysis 0 [get_ports scan_in*]
  set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]
}

# timebase toggle into the core
# The toggle is the only signal from the timebase domain to the core. It flips once a microsecond and enters a
# two-flop synchronizer, so it has no clock relation. Its wire is bounded to one core cycle, so that the
# synchronizer sees each flip within a cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# asynchronous resets
# Both resets are asserted and released at any time and enter three-flop synchronizers in their own domains.
# Each is bounded to one cycle of the domain that it enters.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6400 -ignore_clock_latency -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]
