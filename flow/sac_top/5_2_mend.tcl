# ----------------------------------------------------------------------------
# 5_2_mend.tcl
# Second detailed route of the nets at the last markers
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_2_route.failed.odb
set block [ord::get_db_block]
set report_dir $build/reports

proc destroy_net_wires {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Nets at the markers
# ----------------------------------------------------------------------------
# The router can settle on a few markers that no later iteration moves,
# since each tile is searched with its neighbours' wires fixed. The nets
# named at those markers lose their wires and are routed once more against
# all the others.
set channel [open $report_dir/5_2_route_drc.rpt]
set text [read $channel]
close $channel
set nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  foreach source [regexp -all -inline {\S+} $sources] {
    regsub {^net:} $source {} name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets $name $net
  }
}
if {[dict size $nets] == 0} {
  error "5_2_route_drc.rpt names no signal net"
}
dict for {name net} $nets {
  destroy_net_wires $net
}
puts "mend: wires of [dict size $nets] nets destroyed: [join [dict keys $nets] {, }]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The router can stop at a pin with no access point (DRT-1231) on a net
# that was not touched. That net loses its wires too, and the route runs
# again, up to five times.
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {
    tee -variable route_log [list detailed_route \
      -output_drc $report_dir/5_2_mend_drc.rpt \
      -output_maze $build/logs/5_2_mend_maze.log \
      -droute_end_iter 64 \
      -verbose 1]
  } message]} {
    break
  }
  # The error carries only its number, so the pin is read from the
  # router's own lines.
  set log_text $route_log
  set found [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $log_text]
  if {$attempt >= 5 || ![string match *DRT-1231* $message] || [llength $found] == 0} {
    error $message
  }
  lassign [lrange $found end-2 end] -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
    error "DRT-1231 names no pin of the design: $message"
  }
  set net [$iterm getNet]
  destroy_net_wires $net
  puts "mend: DRT-1231 at $inst_name/$pin_name, wires of [$net getName] destroyed, route again"
}
check_antennas -report_file $report_dir/5_2_antennas.rpt

set markers [detailed_route_num_drvs]
puts "mend: detailed route violations: $markers"
if {$markers > 0} {
  error "detailed route ends with $markers violations after the second route, see $report_dir/5_2_mend_drc.rpt"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}

save_stage $build/5_2_mended.odb
