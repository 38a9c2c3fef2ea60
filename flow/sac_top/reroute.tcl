# ----------------------------------------------------------------------------
# reroute.tcl
# Detailed route of nets whose wires were destroyed on a routed top
# ----------------------------------------------------------------------------
# Shared by the second route of the nets at the last markers (5_2_mend.tcl)
# and the buffer ECO on the routed top (5_3_buffer.tcl).

proc destroy_net_wires {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router can stop at a pin with no access point (DRT-1231) on a net
# that was not touched. That net loses its wires too, and the route runs
# again, up to five times a round. The router's marker report goes to
# drc_report and its maze log to maze_log.
proc route_round {round iterations drc_report maze_log} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {
      tee -variable route_log [list detailed_route \
        -output_drc $drc_report \
        -output_maze $maze_log \
        -droute_end_iter $iterations \
        -verbose 1]
    } message]} {
      return
    }
    # The error carries only its number, so the pin is read from the
    # router's own lines.
    set found [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $route_log]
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
    puts "reroute: round $round: DRT-1231 at $inst_name/$pin_name, wires of [$net getName] destroyed, route again"
  }
}
