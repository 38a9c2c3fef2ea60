# ----------------------------------------------------------------------------
# 5_2_detail_route.tcl
# Detailed route on M1 to M6 and antenna check
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

read_libraries $macros
read_db $build_dir/5_1_global_route.odb
set report_dir $build_dir/reports
file mkdir $report_dir

if {![grt::have_routes]} {
  error "5_1_global_route.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Run 028's route stood at one marker from its eleventh iteration on, which
# the next six did not move, so the route stops after twelve and the mend
# stage routes the nets at the last markers again (5_2_mend.tcl). The route
# takes fourteen threads, since it is most of the slice's run time.
set_thread_count 14
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -output_maze $build_dir/logs/5_2_maze.log \
  -droute_end_iter 12 \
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
  save_stage $build_dir/5_2_route.failed.odb
  error "detailed route ends with $markers violations, see $report_dir/5_2_route_drc.rpt"
}
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}

save_stage $build_dir/5_2_route.odb
