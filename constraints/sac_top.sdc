# ----------------------------------------------------------------------------
# sac_top.sdc
# Top clocks, crossings and derates for every mode
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF. The mode's own file follows this one:
# sac_top_func.sdc or sac_top_shift.sdc.

set sdc_mode func
if {[info exists ::env(SAC_MODE)]} {
  set sdc_mode $::env(SAC_MODE)
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set check_period 10000.0
} else {
  set check_period 888.8
}
create_clock -name clk -period $check_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ----------------------------------------------------------------------------
# Clock pclk
# ----------------------------------------------------------------------------
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 27.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0  [get_clocks pclk]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
# Timing views are written without them (SAC_VIEWS set), since
# write_timing_model would fold the clock driver's delay into every arc.
if {!([info exists ::env(SAC_VIEWS)] && $::env(SAC_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# APB crossing, pclk to clk
# ----------------------------------------------------------------------------
# The request enters a two-flop synchroniser. The address, write data and
# write flags are held from before the request rises until it falls, and are
# captured two clk edges after it is seen. Each path is bounded to one check
# period from launch to capture, without clock latency, so that no bit can
# arrive after the synchronised request.
set apb_request [get_cells u_apb_target.u_request_sync.stage1*]
set apb_fields  [get_cells {u_apb_target.address* u_apb_target.wdata* u_apb_target.write$* u_apb_target.strobe_full*}]

# Request into its synchroniser, bounded to one check period
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to $apb_request
# No hold check between the unrelated APB and check clocks
set_false_path -hold -from [get_clocks pclk] -to $apb_request

# Held request fields, bounded to one check period
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to $apb_fields
# No hold check between the unrelated APB and check clocks
set_false_path -hold -from [get_clocks pclk] -to $apb_fields

# ----------------------------------------------------------------------------
# APB crossing, clk to pclk
# ----------------------------------------------------------------------------
# The acknowledge enters a two-flop synchroniser in the pclk domain. The read
# data and error are written before the acknowledge rises and held until the
# next request, and pclk samples them after the synchronised acknowledge.
set apb_acknowledge [get_cells u_apb_slave.u_acknowledge_sync.stage1*]
set apb_response    [get_cells {u_apb_slave.apb_prdata* u_apb_slave.apb_pslverr*}]

# Acknowledge into its synchroniser, bounded to one check period
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to $apb_acknowledge
# No hold check between the unrelated check and APB clocks
set_false_path -hold -from [get_clocks clk] -to $apb_acknowledge

# Held read data and error, bounded to one check period
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to $apb_response
# No hold check between the unrelated check and APB clocks
set_false_path -hold -from [get_clocks clk] -to $apb_response

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# rst_n and presetn change at any time and each enters a two-flop
# synchroniser in its own domain.

# Check reset pin to its synchroniser, bounded to one check period
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset.u_check_sync.stage1*]
# No hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports rst_n]

# APB reset pin to its synchroniser, bounded to one check period
set_max_delay 888.8 -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_reset.u_apb_sync.stage1*]
# No hold check on an asynchronous reset pin
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The log macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
