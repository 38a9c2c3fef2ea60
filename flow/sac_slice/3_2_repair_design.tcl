# ----------------------------------------------------------------------------
# 3_2_repair_design.tcl
# Electrical and setup repair after global placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

open_stage $build_dir/3_1_global_place.odb $macros $sdc_file
estimate_parasitics -placement

repair_design -verbose

# Setup only: hold is repaired once the clock tree is built.
repair_timing -setup -verbose

global_connect
report_floating_nets -verbose
report_worst_slack -max
report_tns -max

save_stage $build_dir/3_2_repair_design.odb
