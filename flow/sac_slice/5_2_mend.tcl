# ----------------------------------------------------------------------------
# 5_2_mend.tcl
# Second detailed route of the nets at the last markers
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reroute.tcl

read_libraries $macros
read_db $build_dir/5_2_route.failed.odb
set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Nets at the markers
# ----------------------------------------------------------------------------
# The nets named at the markers lose their wires and are routed once more
# against all the others. Where markers remain, the next round also takes
# the local nets whose pins come within half a micron more of them, as the
# top's mend stage does.
set local_span   12.0
set round_margin {0.0 0.5 1.0}
set round_iters  12

set_thread_count 14
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $report_dir/5_2_route_drc.rpt
set markers -1
for {set round 1} {$round <= [llength $round_margin]} {incr round} {
  lassign [read_markers $report] names boxes
  set margin [lindex $round_margin [expr {$round - 1}]]
  set nets [nets_near $names $boxes $margin $local_span]
  if {[dict size $nets] == 0} {
    error "$report names no signal net"
  }
  dict for {name net} $nets {
    destroy_net_wires $net
  }
  puts "mend: round $round: [llength $boxes] markers, wires of [dict size $nets] nets within $margin um destroyed: [join [lrange [dict keys $nets] 0 39] {, }]"
  route_round $round $round_iters $report_dir/5_2_mend_drc.rpt $build_dir/logs/5_2_mend_maze.log
  set markers [detailed_route_num_drvs]
  puts "mend: round $round: detailed route violations: $markers"
  if {$markers == 0} {
    break
  }
  file copy -force $report_dir/5_2_mend_drc.rpt $report_dir/5_2_mend_round$round.rpt
  set report $report_dir/5_2_mend_round$round.rpt
}
check_antennas -report_file $report_dir/5_2_antennas.rpt

puts "mend: detailed route violations: $markers"
if {$markers > 0} {
  error "the mended route ends with $markers violations"
}
if {![design_is_routed]} {
  error "the slice has unrouted nets"
}

save_stage $build_dir/5_2_route.odb
