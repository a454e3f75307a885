# Functional mode: clk at 1.125 GHz, pclk at 100 MHz (ps, fF)

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the margin and their
# setup and hold requirements both grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Mode
# Functional mode: scan shift is off, so scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use, not their scan bypass.
set_case_analysis 0 [get_ports test_mode]

# Port groups
set reset_ports [get_ports {rst_n presetn}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set noc_inputs [get_ports {fill_valid fill_data* req_ready}]
set noc_outputs [get_ports {fill_ready req_valid req_data*}]
set result_inputs [get_ports {res_ready}]
set result_outputs [get_ports {res_valid res_data*}]
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_test_inputs [get_ports {scan_in[7]}]
set pclk_test_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 $result_outputs

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set_input_delay {*}$outside -max 400 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 400 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

set_input_delay {*}$outside -max 355 $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max 355 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# scan_en is 0 here, so no scan_in value is ever captured. The kit's SI setup check does
# not depend on SE, and every clk chain starts on a falling-edge flop half a cycle from its
# port, so the setup check from scan_in is removed; the hold check stays.
set_false_path -setup -from [get_ports {scan_in*}]

# Scan chain 7 shifts on pclk.
set_input_delay {*}$apb_outside -max 400 $pclk_test_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_test_inputs
set_output_delay {*}$apb_outside -max 400 $pclk_test_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_test_outputs

# Asynchronous resets
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 400 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# rst_n and presetn are asynchronous to both clocks and reach only the first stage of their
# two-flop synchronizers: their delay is bounded to one clk period and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock-domain crossings
# clk and pclk are asynchronous. Every crossing ends in a two-flop synchronizer or in a
# register that a synchronized handshake holds stable, so the data path is bounded to one clk
# period (a Gray count changes one bit per clk cycle) and hold is not checked.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
