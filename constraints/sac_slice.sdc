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
# Outputs see about one slice height (68 um) of M7 over the near pair plus
# the top's register pin. The drivers model a repeater ahead of every pin.
set boundary_inputs [all_inputs -no_clocks]
set boundary_outputs [all_outputs]

set_load 11.0 $boundary_outputs
if {!$sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Boundary budget
# ----------------------------------------------------------------------------
# Every port is a register-to-register path through the top, in the order
# of the slice port edge. Maximum: 500 ps outside in each direction, leaving
# 888.8 - 500 - 27 = 361.8 ps inside. Shift mode gives half its period to
# each side.
#
# Minimum: the top's clock at its port registers lies within 50 ps of this
# slice's mean arrival. The fastest outside launch is an SDFHx4 (LVT, FF)
# into 11 fF, 32.8 ps, so the earliest input is 0.95 * 32.8 - 50 = -18.8 ps.
# The largest top register hold is 12.0 ps (SDFHx2, FF), so outputs must stay
# stable until 12.0 + 50 = 62 ps after the mean edge, counting no wire delay.
if {$sdc_mode eq "shift"} {
  set input_budget 5000.0
  set output_budget 5000.0
} else {
  set input_budget 500.0
  set output_budget 500.0
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $boundary_inputs
set_input_delay {*}$outside -min -19.0 $boundary_inputs
set_output_delay {*}$outside -max $output_budget $boundary_outputs
set_output_delay {*}$outside -min -62.0 $boundary_outputs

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
