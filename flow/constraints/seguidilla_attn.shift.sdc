# Scan shift mode: clk and pclk at 200 MHz (ps, fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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
# Shift mode: scan flops take their scan inputs and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the pins, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: both resets are held inactive while the chains shift. The bypass serves the
# capture cycles, and the kit's scan flops check hold on D whatever their scan enable.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Port groups
set core_inputs [get_ports {rst_n fill_valid fill_data* req_ready res_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fill_ready req_valid req_data* res_valid res_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set_input_delay {*}$outside -max 1000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 1000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# The APB port, presetn and scan chain 7 belong to pclk.
set_input_delay {*}$apb_outside -max 1000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 1000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Clock-domain crossings
# clk and pclk stay asynchronous in test; no chain mixes them, so the functional crossings
# keep a bound of one shift period and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
