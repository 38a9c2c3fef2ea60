# ----------------------------------------------------------------------------
# 4_2_repair_timing.tcl
# Setup and hold repair on the top's clock tree
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl
source flow/sac_top/clock_report.tcl

open_clocked_top_stage 4_1_cts.odb placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass each. The margins cover the step from estimated to routed wire:
# with 10 ps of hold margin, scan hops between the writer queues' gated
# groups read +10 ps at the repair stage and -16.7 ps routed (run 007e).
set setup_margin 20.0
set hold_margin  20.0
repair_timing -setup -setup_margin $setup_margin -verbose

# The log macros' data inputs lost up to 27 ps of hold from placement to
# global route (run 005), where no repair runs. Their clock pins take 25 ps
# more hold uncertainty for this repair alone. It is set back to the
# clock's 8 ps afterwards and lives in this session only.
set_clock_uncertainty -hold [expr {8.0 + 25.0}] [get_pins {u_log.u_ram_*.u_macro/clk}]

# The platform's *xp* pattern bars the HB delay cells. Hold repair takes
# them in this session alone: each gives several buffers' delay in one
# cell, and the two modes' repairs took 5,150 buffers without them.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {![llength $hold_cells]} {
  error "no HB delay cells in the libraries"
}
unset_dont_use $hold_cells

# Hold repair would put its cells between the input ports and their input
# buffers, along the south edge where a thousand input buffers already stand,
# and 18 of them then found no legal site (run 007). The port nets are
# kept from repair, so that the delay goes after the input buffer, near the
# register.
set port_nets [get_nets [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set_dont_touch $port_nets
source flow/sac_top/scan_groups.tcl
puts "scan: [pad_gate_crossings HB4xp67_ASAP7_75t_R] scan inputs across a clock gate get a delay cell"
repair_timing -hold -hold_margin $hold_margin -verbose
set_clock_uncertainty -hold 8.0 [get_pins {u_log.u_ram_*.u_macro/clk}]

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# Mode shift gives every port a minimum delay of 0 from the mean clock
# arrival, so the port data registers behind the clock gates, which are
# clocked later than the mean, miss hold there (-57.3 ps in the sign-off
# trial of run 005) while func, with its 360 ps minimum, does not see them.
# Sign-off holds scan_en at 1 in shift, but OpenSTA then passes no rising
# edge through an ICG whose SE is held at 1, which would leave the gated
# registers unclocked in this session. scan_en is therefore left free here,
# and kept out of the repair by a false path: it is static in shift, where
# sign-off holds it by case analysis, and it has no paths in func. Both
# settings live in this session only.
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "shift: worst hold before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin -verbose
report_worst_slack -min -digits 1
set_dont_use $hold_cells
unset_dont_touch $port_nets
read_mode_constraints func
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# Slew and load after the hold repairs. Routed, 357 pins of run 007e were
# over the 320 ps slew limit at SS, mostly flop outputs that drive a scan
# hop and a second load up to 72 um away, where the routed slew (505 ps)
# was well above the placement estimate. A 20% margin finds only 13 nets
# here (run 007f). Half the limit as margin (run 007g) put 2,686 buffers on
# 1,387 nets, 33 of which found no legal site within 27 um, and the final
# global route pass then overflowed at 35 segments, so the margin stays at
# 20% and the routed slews remain open. Setup is repaired once more on what
# the buffers change. The port nets stay out of it, as out of hold repair.
set_dont_touch $port_nets
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_touch $port_nets
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose


# A cell with no legal site within the default window (27 um) is moved
# further rather than stopping the stage.
if {[catch {detailed_placement} message]} {
  puts "detailed_placement: $message; again with a window of 108 um by 108 um"
  detailed_placement -max_displacement {2000 400}
}
# No optimize_mirroring, as in 3_3_detail_place.tcl.
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 4_cts

# Shift-mode hold after the func repairs, for the record
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "shift: worst hold after all repairs"
report_worst_slack -min -digits 1
report_tns -digits 1
read_mode_constraints func
report_hierarchy_clocks
report_design_area

save_stage $build/4_cts.odb
