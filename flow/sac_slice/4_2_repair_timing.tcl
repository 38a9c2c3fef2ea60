# ----------------------------------------------------------------------------
# 4_2_repair_timing.tcl
# Setup and hold repair on the clock tree
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_report.tcl

open_clocked_stage $build_dir/4_1_cts.odb $macros $sdc_file placement

report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at SS and hold at FF in one
# pass each.
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1
report_register_clocks
report_design_area

save_stage $build_dir/4_cts.odb
