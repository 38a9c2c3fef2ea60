# ----------------------------------------------------------------------------
# sac_top_func.sdc
# Functional mode loads and port budgets
# ----------------------------------------------------------------------------
# Read after sac_top.sdc.

# scan_en is held at 0 in functional mode. Left free, its 4,600 loads would
# be timed as a fabric input at the check clock, which no part of the scan
# protocol needs. Chain hold is checked in shift mode.
set_case_analysis 0 [get_ports scan_en]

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
# Reset pins
# ----------------------------------------------------------------------------
# Each reset pin is timed from its own domain's edge only to carry the
# one-period bound of sac_top.sdc to its synchroniser.
set_input_delay {*}$check_clock 0.0 [get_ports rst_n]
set_input_delay {*}$apb_clock   0.0 [get_ports presetn]

# ----------------------------------------------------------------------------
# Scan pins
# ----------------------------------------------------------------------------
# They carry no data in this mode and have no budget of their own. Each is
# timed on the clock of its chain (chain 42 holds the pclk flops) with a
# window from 0 to 100 ps, which keeps it constrained; a window of zero width
# is not a budget that sign-off accepts.
set scan_check_inputs  {}
set scan_check_outputs {}
for {set chain 0} {$chain < 42} {incr chain} {
  lappend scan_check_inputs  "scan_in\[$chain\]"
  lappend scan_check_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$check_clock -max 100.0 [get_ports $scan_check_inputs]
set_input_delay  {*}$check_clock -min 0.0   [get_ports $scan_check_inputs]
set_output_delay {*}$check_clock -max 100.0 [get_ports $scan_check_outputs]
set_output_delay {*}$check_clock -min 0.0   [get_ports $scan_check_outputs]
set_input_delay  {*}$apb_clock   -max 100.0 [get_ports {scan_in[42]}]
set_input_delay  {*}$apb_clock   -min 0.0   [get_ports {scan_in[42]}]
set_output_delay {*}$apb_clock   -max 100.0 [get_ports {scan_out[42]}]
set_output_delay {*}$apb_clock   -min 0.0   [get_ports {scan_out[42]}]

# Slice chain inputs, static here, bounded to one check period
set_max_delay 888.8 -from [get_ports {scan_in*}] -to [get_pins {u_slice*/scan_in*}]
# Slice chain outputs carry the last flop of each slice chain, which the
# interface gives no functional meaning in this mode (Interface, section
# 2.3), and mode shift times them at 10 ns. The slice's own 500 ps budget
# and the wire to the east edge take more than one check period (1,055 ps
# on the routed slice views), so they are bounded to two periods here.
set_max_delay 1777.6 -through [get_pins {u_slice*/scan_out*}] -to [get_ports {scan_out*}]
