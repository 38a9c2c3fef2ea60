# ----------------------------------------------------------------------------
# flat_timing_bad.sdc
# Clocks and port budgets of the flat bad input
# ----------------------------------------------------------------------------
# Times are in ps, as in the top constraints.
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk

set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_input_delay -clock clk 360.0 [get_ports {obs0_valid obs0_data*}]
set_output_delay -clock clk -max 400.0 [get_ports {obs0_ready trigger}]
set_output_delay -clock clk -min 0.0 [get_ports {obs0_ready trigger}]
set_input_delay -clock pclk 5000.0 [get_ports apb_psel]
set_output_delay -clock pclk -max 5000.0 [get_ports apb_pready]
set_output_delay -clock pclk -min 0.0 [get_ports apb_pready]
set_input_delay -clock clk 0.0 [get_ports {scan_in*}]
set_output_delay -clock clk 0.0 [get_ports {scan_out*}]
