###############################################################################
# Hand-written input of tests/views: functional constraints of a few of the block's ports,
# in the form of write_sdc
###############################################################################
current_design seguidilla_attn
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 889.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name pclk -period 10000.0000 [get_ports {pclk}]
set_clock_uncertainty -setup 25.0000 pclk
set_clock_uncertainty -hold 8.0000 pclk
set_propagated_clock [get_clocks {pclk}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb/q_reg/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 5000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb/q_reg/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb/q_reg/CLK}] [get_ports {apb_psel}]
set_input_delay 5000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb/q_reg/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {fill_data[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {fill_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {fill_data[1]}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {fill_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {fill_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {fill_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {rst_n}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {rst_n}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {scan_en}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {test_mode}]
set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb/q_reg/CLK}] [get_ports {apb_pready}]
set_output_delay 5000.0000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb/q_reg/CLK}] [get_ports {apb_pready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {req_valid}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {req_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {res_data[0]}]
set_output_delay 355.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core/q_reg/CLK}] [get_ports {res_data[0]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {pclk}] 889.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]] 889.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [get_clocks {pclk}]
set_false_path -hold\
    -from [list [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {apb_pready}]
set_load -pin_load 10.0000 [get_ports {req_valid}]
set_load -pin_load 5.0000 [get_ports {res_data[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fill_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
