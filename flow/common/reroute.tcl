# ----------------------------------------------------------------------------
# reroute.tcl
# Detailed route of nets whose wires were destroyed
# ----------------------------------------------------------------------------
# Shared by the second route of the nets at the last markers (5_2_mend.tcl
# of both levels) and the buffer ECO on the routed top (5_3_buffer.tcl).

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

# Markers of a router report: the nets named and the boxes, in um
proc read_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  set boxes {}
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regsub {^net:} $source {} name]} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  if {[llength $boxes] == 0} {
    error "$report lists no marker"
  }
  return [list $names $boxes]
}

# Signal nets named at the markers, and signal nets of at most
# local_span um each way whose pins' extent comes within margin um of one.
proc nets_near {names boxes margin local_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  set windows {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
                          [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  set span [expr {$local_span * $dbu}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set extent [$net getTermBBox]
    if {[$extent dx] > $span || [$extent dy] > $span} {
      continue
    }
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {[$extent xMax] >= $wx1 && [$extent xMin] <= $wx2 && [$extent yMax] >= $wy1 && [$extent yMin] <= $wy2} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}
