# Bad input of scripts/flat_reference.py: a final SDC whose port delays name
# two reference registers for clock clk.
set_input_delay 360.0000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {g_port[0].u_port.in_agent[2]$_DFF_P_/CLK}] [get_ports {obs0_valid}]
set_input_delay 360.0000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {g_port[2].u_port.g_data[1].group_data[0]$_DFF_P_/CLK}] [get_ports {obs1_valid}]
set_input_delay 5000.0000 -clock [get_clocks {pclk}] -add_delay -reference_pin [get_pins {u_apb_slave.apb_prdata[11]$_SDFF_PN0_/CLK}] [get_ports {apb_psel}]
