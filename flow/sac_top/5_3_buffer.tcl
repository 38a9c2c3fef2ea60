# ----------------------------------------------------------------------------
# 5_3_buffer.tcl
# Buffers on the routed top's long nets that no flavour swap brings under
# the slew limit, and a new route of the nets that they touch
# ----------------------------------------------------------------------------
# Run 025d3 ended with 11 pins over the 320 ps slew limit at SS in sign-off
# (12 in the flow's extraction), on five nets from a port data register's
# SDFHx1 in the strip, across a near slice on M7, to an inverter beside a
# far slice. Their drivers had the SL flavour already, and the global route
# does not single such nets out (runs/025-top-port-rows.rst, section 2).
# On the routed top, with the extraction of 5_4_extract.tcl, each net with
# a pin over the limit less a margin is tried with its driver in SL. Where
# a pin stays over, a buffer goes beside the driver and drives all the
# net's loads, the nets touched lose their wires and are routed again,
# globally and then in detail. The flavour ECO (5_4_eco.tcl) then works on
# the new route as on any other. The stage runs only with TOP_BUFFER_ECO=1
# (top.mk): its route has not yet ended without markers (runs 027a to 027e,
# runs/027-top-buffer-eco.rst).
source flow/sac_top/top_stage.tcl
source flow/common/reroute.tcl
source flow/sac_top/slew_repair.tcl
source flow/common/eco.tcl

# The margin covers the new route of the buffered nets' neighbours and the
# gap between the flow's extraction and sign-off's (12 pins over against
# 11 on run 025d3, the worst 345.42 ps in both). Each buffer adds a net
# through the full port register rows below the near slices, where the
# route's last markers stood: at 20 ps, 15 buffers left 120 markers after
# 12 iterations (run 027c); at 10 ps, 8 nets take one.
set slew_limit   320.0
set slew_margin  10.0
set buffer_cell  BUFx4_ASAP7_75t_SL
set route_iters  12

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_3_ports.odb
set block [ord::get_db_block]
set report_dir $build/reports
file mkdir $report_dir
set_parasitics
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_buffer.spef
}
read_mode_constraints func

# ----------------------------------------------------------------------------
# Nets that a flavour swap leaves over the limit
# ----------------------------------------------------------------------------
set threshold [expr {$slew_limit - $slew_margin}]
set drivers [slew_drivers [slew_violators $threshold $report_dir/5_3_buffer.slew_before.txt]]
puts "buffer: [dict size $drivers] nets with a pin over $threshold ps at SS"

# The worst slew on a net's pins at SS
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A driver as strong as the buffer gains nothing from one beside it: such
# a net is left to the flavour ECO (a BUFx24 to 30 um of scan enable loads,
# 321.6 ps in R and 319.2 ps in SL, on run 025d3).
set strength [slew_drive $buffer_cell]
set buffered {}
dict for {name pin} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set net [get_nets -of_objects $pin]
  set before [net_worst_slew $net]
  if {[slew_drive [$master getName]] >= $strength} {
    puts [format "buffer: %-60s %-28s %6.1f ps, as strong as the buffer: left" \
      [get_full_name $net] [$master getName] $before]
    continue
  }
  set flavour [eco_flavour [$master getName]]
  set trial $before
  if {$flavour ni {"" SL}} {
    $inst swapMaster [eco_with_flavour [$master getName] SL]
    set trial [net_worst_slew $net]
    $inst swapMaster $master
  }
  set span [net_span [sta::sta_to_db_net $net]]
  set verdict [expr {$trial > $threshold ? "buffer" : "swap"}]
  puts [format "buffer: %-60s %-28s span %6.1f um, %6.1f ps, %6.1f ps in SL: %s" \
    [get_full_name $net] [$master getName] $span $before $trial $verdict]
  if {$verdict eq "buffer"} {
    lappend buffered $name
  }
}

# ----------------------------------------------------------------------------
# Buffers and their placement
# ----------------------------------------------------------------------------
# The incremental global route follows the nets that change from here on.
# It routes on the layers of 5_1_global_route.tcl, with the slices' routing
# twin: with the slices' own abstract it took the new nets around the near
# slices through the channel between them (trial on run 025d3), where the
# detailed route then stood at 219 markers after 12 iterations.
if {[llength $buffered] == 0} {
  puts "buffer: no net needs a buffer"
  save_stage $build/5_3_buffer.odb
  exit
}

source flow/sac_top/route_twin.tcl
route_layers
route_twin_enter
global_route -start_incremental

# Each buffer stands at its driver's centre, and drives every load of the
# net: the driver then sees the buffer's pin alone.
if {[llength [get_lib_cells -quiet */$buffer_cell]] == 0} {
  error "no library cell $buffer_cell"
}
set count 0
foreach name $buffered {
  set inst [$block findInst $name]
  set pin [dict get $drivers $name]
  set net [get_nets -of_objects $pin]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $net -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name slew_eco_buffer_$count -net_name slew_eco_net_$count
  incr count
}
puts "buffer: $count ${buffer_cell}s inserted"

# insert_buffer appends a number to the names given, and puts the buffer
# on the driver's side: the new net runs from the driver to the buffer,
# and the old net, with its wires, from the buffer to the loads.
set buffers {}
set touched {}
foreach inst [$block getInsts] {
  if {[string match slew_eco_buffer_* [$inst getName]]} {
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
if {[llength $buffers] != $count} {
  error "[llength $buffers] buffers found for $count inserted"
}

# The rows next to most port data registers are full, and the writer band
# below them is a placement region: the legaliser, which keeps cells out of
# regions they do not belong to, put buffers up to 30 um from their drivers
# in a trial on run 025d3, four of them in the channel between the near
# slices, where the route then stood at 234 violations after 12 iterations.
# Each buffer goes instead to the free place nearest its driver, in any
# row within reach, and joins the region's group where that place lies in
# a region.
set reach 40.0

# Rows shorter than this (in um) lie in a channel between macros: the log
# macros' channel (7.8 um across) and the one between the near slices
# (12 um). Crossing nets crowd both, and the route of run 027d ended on 45
# markers, 33 of them at the three buffers that stood in the log macros'
# channel, where their nets climb on M5 past the macros' top edge.
set min_row_length 20.0

proc row_spot {width height cx cy reach taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($reach * $dbu)}]
  # Cells and buffers already placed near the driver
  set boxes $taken
  foreach other [$block getInsts] {
    if {[string match slew_eco_buffer_* [$other getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $cx - $span || [$box xMin] > $cx + $span ||
        [$box yMax] < $cy - $span || [$box yMin] > $cy + $span} {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry [$rbox yMin]
    if {abs($ry + $height / 2 - $cy) > $span || [$rbox dy] != $height ||
        [$rbox dx] < $::min_row_length * $dbu} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set busy {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 > $ry && $y0 < $ry + $height} {
        lappend busy [list $x0 $x1]
      }
    }
    set free_from [expr {max([$rbox xMin], $cx - $span)}]
    set row_end [expr {min([$rbox xMax], $cx + $span)}]
    foreach interval [concat [lsort -integer -index 0 $busy] [list [list $row_end $row_end]]] {
      lassign $interval a b
      if {$a - $free_from >= $width} {
        # the site-aligned place in [free_from, a - width] nearest the driver
        set want [expr {$cx - $width / 2}]
        set want [expr {min(max($want, $free_from), $a - $width)}]
        set x [expr {$origin + (($want - $origin + $site - 1) / $site) * $site}]
        if {$x + $width > $a} {
          set x [expr {$origin + (($want - $origin) / $site) * $site}]
        }
        if {$x >= $free_from && $x + $width <= $a} {
          set cost [expr {abs($x + $width / 2 - $cx) + abs($ry + $height / 2 - $cy)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $x $ry [$row getOrient]]
          }
        }
      }
      if {$b > $free_from} {
        set free_from $b
      }
      if {$free_from >= $row_end} {
        break
      }
    }
  }
  return $best
}

# The region whose boxes hold a box entirely, {} for none, and an error
# where a box crosses a region's edge (such a place is not taken).
proc region_of {x0 y0 x1 y1} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} {
        continue
      }
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        return $region
      }
      return CROSSES
    }
  }
  return {}
}

set taken {}
foreach inst $buffers {
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set dbox [$driver getBBox]
  set cx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
  set cy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  # Places that cross a region's edge are marked taken and searched again
  for {set tries 0} {$tries < 20} {incr tries} {
    set spot [row_spot $width $height $cx $cy $reach $taken]
    if {![llength $spot]} {
      error "no free place within $reach um of [$driver getName]"
    }
    lassign $spot cost x y orient
    set region [region_of $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$region ne "CROSSES"} {
      break
    }
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  if {$region eq "CROSSES"} {
    error "no free place within $reach um of [$driver getName] outside a region's edge"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$region ne ""} {
    set group [[ord::get_db_block] findGroup [$region getName]]
    if {$group eq "NULL"} {
      error "region [$region getName] has no group"
    }
    $group addInst $inst
  }
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "buffer: %s at (%.3f, %.3f)%s, %.1f um from its driver %s" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [expr {$region eq "" ? "" : " in region [$region getName]"}] \
    [ord::dbu_to_microns [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]] [$driver getName]]
}

# Each place is legal by construction: on a row's site grid, free of every
# cell, and inside a region only with the region's group. The legaliser is
# not run inside the incremental route (run 005 stopped there with signal
# 11 in the router's dirty-net callback); the placement check stands.
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
foreach net $touched {
  destroy_net_wires $net
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_buffer_congestion.rpt
restore_slices
set_routing_layers -signal $signal_layers -clock $clock_layers
route_round 1 $route_iters $report_dir/5_3_buffer_drc.rpt $build/logs/5_3_buffer_maze.log
set markers [detailed_route_num_drvs]
puts "buffer: detailed route violations: $markers"

# Markers that the route leaves are mended as in 5_2_mend.tcl: the nets at
# them, and then the local nets near them too, lose their wires and are
# routed once more.
set report $report_dir/5_3_buffer_drc.rpt
set round 1
foreach margin {0.0 0.5 1.0} {
  if {$markers == 0} {
    break
  }
  incr round
  file copy -force $report $report_dir/5_3_buffer_round$round.rpt
  lassign [read_markers $report_dir/5_3_buffer_round$round.rpt] names boxes
  set nets [nets_near $names $boxes $margin 12.0]
  dict for {name net} $nets {
    destroy_net_wires $net
  }
  puts "buffer: round $round: [llength $boxes] markers, wires of [dict size $nets] nets within $margin um destroyed"
  route_round $round $route_iters $report $build/logs/5_3_buffer_maze.log
  set markers [detailed_route_num_drvs]
  puts "buffer: round $round: detailed route violations: $markers"
}
if {$markers > 0} {
  save_stage $build/5_3_buffer.failed.odb
  error "the buffer ECO's route ends with $markers violations, see $report"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
save_stage $build/5_3_buffer.odb
