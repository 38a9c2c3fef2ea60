# ----------------------------------------------------------------------------
# 5_2_detail_route.tcl
# Detailed route on M2 to M7 and antenna check
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_1_global_route.odb
set report_dir $build/reports
file mkdir $report_dir

if {![grt::have_routes]} {
  error "5_1_global_route.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone, M1 is left to the cells' own pins.
# The route stops after 39 iterations. In run 008 it reached 4 markers by
# the 36th (2 h 25 min on eight threads) and moved them no more, while each
# stubborn-tiles iteration after that took up to 55 minutes. 5_2_mend.tcl
# then routes the nets at the last markers once more.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter 39 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# the rules change. It runs so that a change would show.
check_antennas -report_file $report_dir/5_2_antennas.rpt

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set markers [detailed_route_num_drvs]
puts "detailed route violations: $markers"
if {$markers > 0} {
  save_stage $build/5_2_route.failed.odb
  error "detailed route ends with $markers violations, see $report_dir/5_2_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

save_stage $build/5_2_route.odb
