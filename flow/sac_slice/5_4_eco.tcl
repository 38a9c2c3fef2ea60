# ----------------------------------------------------------------------------
# 5_4_eco.tcl
# Threshold-voltage ECO on the routed slice
# ----------------------------------------------------------------------------
# The last few misses are mended by flavour swaps (flow/common/eco.tcl),
# so no cell moves and no wire changes.
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/eco.tcl

# A few ps of margin on the extracted slack, since sign-off's own extraction
# read within 0.1 ps of the flow's on this slice (run 006). The cover cost
# up to 2.2 ps of setup on run 006c, so the setup margin holds it twice.
set eco_setup_margin 5.0
set eco_hold_margin  5.0
set eco_rounds       20

read_libraries $macros
read_db $build_dir/5_3_ports.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The parasitics come from 5_4_extract.tcl, run just before on the same
# database. Setup is read under the top's M7 cover, hold without it.
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef -corner SS $build_dir/5_4_eco_cover.spef
read_spef -corner FF $build_dir/5_4_eco.spef
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set swaps [eco_setup_swaps $eco_setup_margin $eco_rounds]
incr swaps [eco_hold_swaps $eco_hold_margin $eco_setup_margin $eco_rounds]
puts "eco: $swaps flavour swaps"

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1

save_stage $build_dir/5_4_eco.odb
