# ----------------------------------------------------------------------------
# 5_2_mend.tcl
# Second detailed route of the nets at the last markers
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl
source flow/common/reroute.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_2_route.failed.odb
set block [ord::get_db_block]
set report_dir $build/reports

# ----------------------------------------------------------------------------
# Nets at the markers
# ----------------------------------------------------------------------------
# The router can settle on a few markers that no later iteration moves,
# since each tile is searched with its neighbours' wires fixed. The nets
# named at those markers lose their wires and are routed once more against
# all the others. Where markers remain, the next round also takes the local
# nets whose pins come near them, so that the route has room around each.
# Local nets with pins within 1 um of run 008c's four markers numbered 164,
# and their route began at 1,072 violations and stood at 385 after eight
# iterations (run 008e), so the rounds widen from the named nets by half a
# micron at a time.
set local_span   12.0
set round_margin {0.0 0.5 1.0}
set round_iters  12

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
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
  route_round $round $round_iters $report_dir/5_2_mend_drc.rpt $build/logs/5_2_mend_maze.log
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
  error "detailed route ends with $markers violations after the second route, see $report_dir/5_2_mend_drc.rpt"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

save_stage $build/5_2_mended.odb
