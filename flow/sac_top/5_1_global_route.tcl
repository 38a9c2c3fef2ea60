# ----------------------------------------------------------------------------
# 5_1_global_route.tcl
# Global route of the clocked top with repair on its parasitics
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl
source flow/sac_top/clock_report.tcl
source flow/sac_top/route_twin.tcl

# Two passes: the first routes the clocked top for the repair stage
# (5_1_repair.tcl) and the second routes the repaired top, which must leave
# no overflow. ROUTE_PASS is first or final.
set route_pass $::env(ROUTE_PASS)
if {$route_pass eq "first"} {
  set route_input  4_cts.odb
  set route_output 5_1_first_route.odb
} elseif {$route_pass eq "final"} {
  set route_input  5_1_repair.odb
  set route_output 5_1_global_route.odb
} else {
  error "ROUTE_PASS is $route_pass, expected first or final"
}
open_clocked_top_stage $route_input placement
set report_dir $build/reports
file mkdir $report_dir

route_layers
route_twin_enter

# The tree builder gives its upper clock nets double spacing. Where that
# congests, the router drops the rule from one net at a time and runs ten
# more rounds for each, which went on for over half an hour (run 005c).
# The clock nets route at the default rule instead.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: default rule on $ndr_nets clock nets"

# Total overflow from the congestion table that global_route prints
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> resource demand usage h v total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "the congestion table of global_route was not found"
  }
  return $overflow
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Congestion is allowed through so that its place and size are reported.
# Ten rounds of rip-up are enough to judge a floorplan. The default fifty
# took over 80 minutes on the first floorplan. The final pass takes thirty:
# with the chains grouped by clock gate, ten left one M6 segment over the
# log macro one track over (run 010), and a pass takes about three minutes.
# The first pass takes thirty as well, so that the repair stage works on a
# route without overflow: once optimize_mirroring was out of the flow, ten
# left one M6 segment over (run 017).
# Any overflow fails the final pass once the reports are written.
set congestion_file $report_dir/5_1_congestion.rpt
set congestion_iterations 30
tee -variable route_log [list global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $congestion_file -allow_congestion -verbose]
set overflow [route_overflow $route_log]
puts "groute: total overflow $overflow"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# No repair on route parasitics
# ----------------------------------------------------------------------------
# Unlike the slice, the top takes no repair here. After the slices' master
# swap, repair_design on route parasitics stops with EST-0104 (inconsistent
# parasitics state), and detailed_placement inside an incremental route
# stops with signal 11 in GlobalRouter::addDirtyNet (run 005). The repairs
# at the clock tree keep their margins for this step instead.
global_connect

report_stage_timing [file rootname $route_output]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hierarchy_clocks
report_design_area

# ----------------------------------------------------------------------------
# M7 over the near pair and the strip's centre line
# ----------------------------------------------------------------------------
# Demand is counted from the route guides, one track for each net in each
# gcell it crosses. Capacity is the layer's tracks in that gcell, less those
# that meet a supply shape there, before the router's 25% adjustment.
set block [ord::get_db_block]
set gcell_size [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]

# Track positions across each layer, and supply shapes by layer
set supply [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# The pad columns' blockages count as lost over their whole span
foreach blockage $m7_blockages {
  set box [$blockage getBBox]
  dict lappend supply M7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_tracks {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# Capacity of every gcell of a box on one layer, as a dict by gcell
proc gcell_capacity {name x0 y0 x1 y1} {
  global gcell_size supply
  set layer [[ord::get_db_tech] findLayer $name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half [expr {[$layer getWidth] / 2}]
  set tracks [layer_tracks $name]
  set per_gcell [dict create]
  foreach track $tracks {
    dict incr per_gcell [expr {$track / $gcell_size}]
  }
  set capacity [dict create]
  for {set x [expr {$x0 / $gcell_size}]} {$x * $gcell_size < $x1} {incr x} {
    for {set y [expr {$y0 / $gcell_size}]} {$y * $gcell_size < $y1} {incr y} {
      set index [expr {$vertical ? $x : $y}]
      dict set capacity $x,$y [expr {[dict exists $per_gcell $index] ? [dict get $per_gcell $index] : 0}]
    }
  }
  # a track is lost in every gcell where a supply shape covers it
  set lost [dict create]
  foreach box [expr {[dict exists $supply $name] ? [dict get $supply $name] : {}}] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
      continue
    }
    set span [expr {$vertical ? [list $bx0 $bx1] : [list $by0 $by1]}]
    foreach track $tracks {
      if {$track + $half <= [lindex $span 0] || $track - $half >= [lindex $span 1]} {
        continue
      }
      for {set x [expr {max($bx0, $x0) / $gcell_size}]} {$x * $gcell_size < min($bx1, $x1)} {incr x} {
        for {set y [expr {max($by0, $y0) / $gcell_size}]} {$y * $gcell_size < min($by1, $y1)} {incr y} {
          if {$track / $gcell_size == ($vertical ? $x : $y)} {
            dict set lost $x,$y,$track 1
          }
        }
      }
    }
  }
  foreach key [dict keys $lost] {
    lassign [split $key ,] x y
    if {[dict exists $capacity $x,$y]} {
      dict incr capacity $x,$y -1
    }
  }
  return $capacity
}

# Guide demand of a layer in each gcell of a box, as a dict by gcell
proc guide_demand {name x0 y0 x1 y1} {
  global gcell_size
  set demand [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne $name} {
        continue
      }
      set box [$guide getBox]
      for {set x [expr {max([$box xMin], $x0) / $gcell_size}]} {$x * $gcell_size < min([$box xMax], $x1)} {incr x} {
        for {set y [expr {max([$box yMin], $y0) / $gcell_size}]} {$y * $gcell_size < min([$box yMax], $y1)} {incr y} {
          dict incr demand $x,$y
        }
      }
    }
  }
  return $demand
}

# Totals, peak and count above capacity over the gcells of a box
proc usage {name x0 y0 x1 y1} {
  set capacity [gcell_capacity $name $x0 $y0 $x1 $y1]
  set demand [guide_demand $name $x0 $y0 $x1 $y1]
  set used 0
  set free 0
  set peak 0.0
  set over 0
  dict for {key tracks} $capacity {
    set load [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0}]
    incr used $load
    incr free $tracks
    if {$tracks > 0} {
      set peak [expr {max($peak, 100.0 * $load / $tracks)}]
    }
    if {$load > $tracks} {
      incr over
    }
  }
  return [list $used $free [expr {100.0 * $used / max(1, $free)}] $peak $over]
}

set report [open $build/reports/5_1_review_records.txt w]

set near_used 0
set near_free 0
foreach name {u_slice0 u_slice1} {
  set box [[$block findInst $name] getBBox]
  lassign [usage M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] used free percent peak over
  incr near_used $used
  incr near_free $free
  puts $report [format "M7 over %s: %.1f%% of free track length used, peak gcell %.0f%%, %d gcells above 100%%" \
    $name $percent $peak $over]
}
puts $report [format "M7 over the near pair: %.1f%% of free track length used" [expr {100.0 * $near_used / $near_free}]]

set die [$block getDieArea]
set column [expr {([$die xMin] + [$die xMax]) / 2 / $gcell_size * $gcell_size}]
set strip_y0 [[$block getCoreArea] yMin]
set strip_y1 [[[$block findInst u_slice0] getBBox] yMin]
foreach name {M2 M4 M6} {
  lassign [usage $name $column $strip_y0 [expr {$column + $gcell_size}] $strip_y1] used free percent peak over
  puts $report [format "centre line %s: %d of %d free tracks used (%.1f%%), peak gcell %.0f%%, %d gcells above 100%%" \
    $name $used $free $percent $peak $over]
}
close $report
puts [exec cat $build/reports/5_1_review_records.txt]

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------
restore_slices
if {$route_pass eq "first"} {
  puts "groute: first pass saved with $overflow overflowing track segments"
  save_stage $build/$route_output
  exit
}
if {$overflow > 0} {
  save_stage $build/5_1_global_route.congested.odb
  error "global route leaves $overflow overflowing track segments"
}
save_stage $build/$route_output
