# ----------------------------------------------------------------------------
# config.tcl
# Slice flow settings by stage
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common/session.tcl
source [file dirname [info script]]/../common/scan.tcl

set design    sac_slice
set build_dir build/sac_slice
set sdc_file  constraints/sac_slice.sdc
set macros    {fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline frozen at RTL freeze (Specification, section 7.1). The start
# utilization stays a rule of the floorplan check.
set die_width         131.760
set die_height        67.500
set start_utilization 0.53
set core_margin       1.08

set pin_layer      M5
set pin_min_tracks 4
set pin_depth      0.192

set macro_keepout  1.08

# west to east along the south edge; clk is taken out and set at the centre
set port_order {
  in_data in_valid in_kind in_agent in_line in_field in_ready
  flag_hit flag_valid flag_agent flag_line flag_kind flag_mask flag_value flag_bound
  unmapped
  cfg_map_we cfg_map_agent cfg_map_slot cfg_map_wdata cfg_map_rdata cfg_clear
  rst scan_en scan_in scan_out
}

set tap_distance 25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 straps at 2.16 um give every 8.36 um macro at least three VDD and VSS
# pairs over its M4 supply pins.
set strap_m5_pitch 2.16
set strap_m6_pitch 4.32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
set scan_chains   8
set scan_length   500

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A BUFx12 tree in LVT, the flops' flavour, estimated on M5.
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_buffers          {BUFx12_ASAP7_75t_L}
set clock_buffer_pins      {A Y}
set clock_buffer_macro     BUFx16f_ASAP7_75t_L
set clock_cluster_size     20
set clock_cluster_diameter 40

# Registers clocked late through delay buffers of their own (4_1_cts.tcl)
set late_clock_registers u_record.p2_value_*
set late_clock_buffers   {BUFx4_ASAP7_75t_L}

# Hold keeps 10 ps over the fast corner, since hold inside the slice reads
# a few ps worse in flat timing of the assembly than alone. Setup keeps
# 40 ps, because sign-off on the extracted slice read up to 32 ps worse than
# the flow's own estimate after global route (run 004).
set setup_margin 40.0
set hold_margin  10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers M2-M6
set clock_layers  M4-M6

# Half of M2 held back made the router detour, and those routes slowed
# paths by up to 230 ps after repair (run 005a), so every layer keeps 25%.
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_iterations 64

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# Fillers of each flavour, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set rcx_rules  $platform_dir/rcx_patterns.rules
