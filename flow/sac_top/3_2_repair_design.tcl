# ----------------------------------------------------------------------------
# 3_2_repair_design.tcl
# Electrical and setup repair after global placement
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl

open_top_stage 3_1_global_place.odb
estimate_parasitics -placement

# scan_en is constant under the functional constraints, so its 4,600 loads
# show no slew to repair. Its case analysis is lifted for the electrical
# repair alone, which then builds it a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Setup repair at placement. The paths from the strip's centre line to
# the log macros and the counters lose up to 130 ps to wire.
repair_timing -setup -repair_tns 100
global_connect
report_floating_nets -verbose

estimate_parasitics -placement
report_stage_timing 3_2_repair_design

save_stage $build/3_2_repair_design.odb
