# ----------------------------------------------------------------------------
# 5_4_eco.tcl
# Threshold-voltage ECO on the routed top, in both modes
# ----------------------------------------------------------------------------
# Flavour swaps only (flow/common/eco.tcl): no cell moves and no wire
# changes. Setup and hold are mended in mode func, then hold in mode shift,
# where a swap may not touch a cell on a func path near its setup margin.
source flow/sac_top/top_stage.tcl
source flow/common/eco.tcl

# A few ps of margin on the extracted slack, as on the slice, whose
# sign-off extraction read within 0.1 ps of the flow's (run 006).
set eco_setup_margin 5.0
set eco_hold_margin  5.0
set eco_rounds       20

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_3_ports.odb
set_parasitics

# The parasitics come from 5_4_extract.tcl, run just before on the same
# database.
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_4_eco.spef
}
read_mode_constraints func
puts "eco: func before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold swaps are made in batches: timing each one alone took over 20
# minutes for its first round here (run 007). A cell is swapped only where
# its output has 30 ps of setup slack.
set eco_guard 30.0
set swaps [eco_setup_swaps $eco_setup_margin $eco_rounds]
incr swaps [eco_hold_swaps_batch $eco_hold_margin $eco_setup_margin $eco_guard $eco_rounds]

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# Cells on func paths within the guard of the setup margin stay as they
# are, since the shift session cannot see func setup.
set func_critical [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$eco_setup_margin + $eco_guard}]] {
  foreach inst [eco_data_cells $path_end] {
    dict set func_critical [$inst getName] 1
  }
}
puts "eco: [dict size $func_critical] cells near the func setup margin are kept"

# As in the tree stage, scan_en is left free so that the gated registers are
# clocked, and its own paths are false.
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "eco: shift before"
report_worst_slack -min -digits 1

incr swaps [eco_hold_swaps_batch $eco_hold_margin -1000000.0 $eco_guard $eco_rounds $func_critical]
puts "eco: shift after"
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The drivers of nets still over the 320 ps limit at SS take the SL
# flavour (slew_repair.tcl) where their output keeps the guard of hold
# slack in both modes. On run 014's routed top and its sign-off
# extraction, this took 131 drivers and left 106 of 316 pins over, with
# hold unchanged in both modes.
source flow/sac_top/slew_repair.tcl
file mkdir $build/reports
read_mode_constraints func
set slew_candidates [slew_swap_candidates 320 $build/reports/5_4_eco.slew_before.txt]
puts "eco: [dict size $slew_candidates] slew drivers can take a faster flavour"
set slew_candidates [slew_hold_filter $slew_candidates $eco_guard]
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set slew_candidates [slew_hold_filter $slew_candidates $eco_guard]
set slew_swaps [slew_swap $slew_candidates]
incr swaps $slew_swaps
puts "eco: $slew_swaps slew drivers swapped to SL"
puts "eco: shift after slew swaps"
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
read_mode_constraints func
puts "eco: $swaps flavour swaps"
puts "eco: [llength [slew_violators 320 $build/reports/5_4_eco.slew_after.txt]] pins over the slew limit at SS"
puts "eco: func after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1

save_stage $build/5_4_eco.odb
