# ----------------------------------------------------------------------------
# sac_top_func.sdc
# Functional mode loads and port budgets
# ----------------------------------------------------------------------------
# Read after sac_top.sdc. scan_en is left free rather than held at 0, so that
# the flow also times the chains at the check clock and repairs their hold.

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set_load 10.0 [all_outputs]
set_load 5.0  [get_ports {obs*_ready trigger}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Observation ports and trigger, clk
# ----------------------------------------------------------------------------
# Budgets count from the mean arrival of clk at the top's registers.
set check_clock [at_mean_arrival clk]
set fabric_inputs  [get_ports {obs*_valid obs*_kind obs*_agent* obs*_line* obs*_field* obs*_data*}]
set fabric_outputs [get_ports {obs*_ready trigger}]

set_input_delay  {*}$check_clock -max 360.0 $fabric_inputs
set_input_delay  {*}$check_clock -min 360.0 $fabric_inputs
set_output_delay {*}$check_clock -max 400.0 $fabric_outputs
set_output_delay {*}$check_clock -min 0.0   $fabric_outputs

# ----------------------------------------------------------------------------
# APB, pclk
# ----------------------------------------------------------------------------
set apb_clock [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_pready apb_prdata* apb_pslverr}]

set_input_delay  {*}$apb_clock -max 5000.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 5000.0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The scan pins carry no data in this mode. They take the fabric budgets on
# the clock of their chain (chain 41 holds the pclk flops), so that no path
# is left unconstrained.
set scan_check_inputs  {}
set scan_check_outputs {}
for {set chain 0} {$chain < 41} {incr chain} {
  lappend scan_check_inputs  "scan_in\[$chain\]"
  lappend scan_check_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$check_clock -max 360.0 [get_ports $scan_check_inputs]
set_input_delay  {*}$check_clock -min 0.0   [get_ports $scan_check_inputs]
set_output_delay {*}$check_clock -max 400.0 [get_ports $scan_check_outputs]
set_output_delay {*}$check_clock -min 0.0   [get_ports $scan_check_outputs]

set_input_delay  {*}$apb_clock -max 360.0 [get_ports {scan_in[41]}]
set_input_delay  {*}$apb_clock -min 0.0   [get_ports {scan_in[41]}]
set_output_delay {*}$apb_clock -max 400.0 [get_ports {scan_out[41]}]
set_output_delay {*}$apb_clock -min 0.0   [get_ports {scan_out[41]}]

set_input_delay  {*}$check_clock -max 360.0 [get_ports scan_en]
set_input_delay  {*}$check_clock -min 0.0   [get_ports scan_en]

# scan_en is timed on clk but also reaches the pclk flops and clock gates.
# It settles long before any capture, so those paths are bounded like a
# crossing, without hold, rather than timed between unrelated clocks.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# Each reset pin is timed from its own domain's edge only to carry the
# one-period bound of sac_top.sdc to its synchroniser.
set_input_delay {*}$check_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock   0.0 [get_ports presetn]
