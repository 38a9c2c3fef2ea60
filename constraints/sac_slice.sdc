# ----------------------------------------------------------------------------
# sac_slice.sdc
# Slice clock, boundary budget and derates
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.

# SAC_MODE is func or shift in sign-off. The flow leaves it unset, which
# times func but keeps scan_en free.
set sdc_mode flow
if {[info exists ::env(SAC_MODE)]} {
  set sdc_mode $::env(SAC_MODE)
}

# Timing views are written without boundary drivers, since write_timing_model
# would fold the clock driver's delay into every arc.
set sdc_views [expr {[info exists ::env(SAC_VIEWS)] && $::env(SAC_VIEWS)}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 888.8
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

if {$sdc_mode eq "func"} {
  # Functional mode holds scan_en low, as the interface states. The flow
  # leaves it free, so that placement and hold repair also see the chains.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "shift"} {
  # Shift mode holds scan_en high, which opens every clock gate and selects
  # SI at every flop.
  set_case_analysis 1 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  # The flow leaves scan_en free for hold repair of the chains, but it only
  # changes between shift cycles of 10 ns, so its setup paths get that time.
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Boundary loads and drivers
# ----------------------------------------------------------------------------
# Outputs carry the heaviest net that the top hangs on a slice output in
# flat timing of run 025d3 (27.3 fF, a record bit of an east slice), plus
# 10%. The drivers model a repeater ahead of every pin.
set boundary_inputs [all_inputs -no_clocks]
set boundary_outputs [all_outputs]

set_load 30.0 $boundary_outputs
if {!$sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Boundary budget
# ----------------------------------------------------------------------------
# Every port is a register-to-register path through the top, and its delays
# count from the mean clock arrival at the slice's registers. The outside
# share of each group is the worst that flat timing of run 025d3 read over
# the four positions, plus 50 ps for the top's clock moving between builds
# (Specification, section 8.3). Scan ports keep the first set's 500 ps, and
# shift mode gives half its period to each side.
#
# Minimum: the top's port registers were clocked from 34.7 ps before to
# 19.9 ps after the slice mean at FF, and 45 ps and 25 ps are allowed. The
# fastest outside launch is an SDFHx4 (LVT, FF) into 11 fF, 32.8 ps, so the
# earliest input is 0.95 * 32.8 - 45 = -13.8 ps. The largest top register
# hold is 12.0 ps (SDFHx2, FF), so outputs must stay stable until
# 12.0 + 25 = 37 ps after the mean edge, counting no wire delay.
set outside [at_mean_arrival clk]
set observation_data    [get_ports in_data*]
set observation_control [get_ports {in_valid in_kind in_agent* in_line* in_field*}]
set configuration_in    [get_ports {cfg_map_we cfg_map_agent* cfg_map_slot cfg_map_wdata* cfg_clear}]
set reset_in            [get_ports rst]
set ready_out           [get_ports in_ready]
set flag_out            [get_ports flag_hit]
set record_out          [get_ports {flag_valid flag_agent* flag_line* flag_kind flag_mask* flag_value* flag_bound*}]
set unmapped_out        [get_ports unmapped]
set configuration_out   [get_ports cfg_map_rdata*]
set scan_in_ports       [get_ports {scan_en scan_in*}]
set scan_out_ports      [get_ports scan_out*]

if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 5000.0 $boundary_inputs
  set_output_delay {*}$outside -max 5000.0 $boundary_outputs
} else {
  set_input_delay {*}$outside -max 420.0 $observation_data
  set_input_delay {*}$outside -max 330.0 $observation_control
  set_input_delay {*}$outside -max 220.0 $configuration_in
  set_input_delay {*}$outside -max 520.0 $reset_in
  set_output_delay {*}$outside -max 230.0 $ready_out
  set_output_delay {*}$outside -max 430.0 $flag_out
  set_output_delay {*}$outside -max 350.0 $record_out
  set_output_delay {*}$outside -max 270.0 $unmapped_out
  set_output_delay {*}$outside -max 330.0 $configuration_out
  set_input_delay {*}$outside -max 500.0 $scan_in_ports
  set_output_delay {*}$outside -max 500.0 $scan_out_ports
}
set_input_delay {*}$outside -min -14.0 $boundary_inputs
set_output_delay {*}$outside -min -37.0 $boundary_outputs

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The matrix macros have a typical view only, so their delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
