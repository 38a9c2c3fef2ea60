# ----------------------------------------------------------------------------
# 5_1_global_route.tcl
# Global route of the clocked top with repair on its parasitics
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl
source flow/sac_top/clock_report.tcl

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

# The router takes the top routing layer over a block obstructed up to the
# layer below as unreachable, and would close M7 over every slice. M8 joins
# the range with no capacity, so that it carries no signal but M7 stays open.
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M8 1.0

# Over a slice M7 meets the block's M6 obstruction, so the router counts it
# as a via-transition layer and halves it there. M7 holds no supply strap,
# only pads that the router sees, so it takes no further allowance.
set_global_routing_layer_adjustment M7 0.0

# The strip is filled to about a quarter, and its crossing nets and the
# slice nets need more of the tracks than the quarter that open_top_stage
# keeps back for the detailed router: M2 and M3 keep a sixth, M4 to M6 a
# twentieth (run 005). M6 keeps none: one gcell beside the log macros
# overflowed by one track at a twentieth (run 007), where the router
# itself advised none.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0

# ----------------------------------------------------------------------------
# Routing twin of the slices
# ----------------------------------------------------------------------------
# The router halves M7 in every gcell where a macro obstructs M6, since the
# M7 enclosure of VIA67 is 0.84 of the M7 pitch, and the slices obstruct M6
# everywhere. That left it half the M7 tracks over the slices, fewer than
# the slice nets need (run 005). For global route alone the slices take the
# routing twin, whose abstract has no M6 obstruction, and a routing blockage
# of the top covers the same M6 area. Both are undone before the database is
# saved, so that detailed route sees the slice's own abstract.
set block [ord::get_db_block]
lassign $::env(SLICE_ROUTE_VIEWS) twin_lef twin_ss twin_ff
read_lef $twin_lef
read_liberty -corner SS $twin_ss
read_liberty -corner FF $twin_ff
set slice_master [[ord::get_db] findMaster sac_slice]
set twin_master  [[ord::get_db] findMaster sac_slice_route]
set m6 [[ord::get_db_tech] findLayer M6]

set m6_blockages {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set origin_x [lindex [$inst getLocation] 0]
  set origin_y [lindex [$inst getLocation] 1]
  set height [$slice_master getHeight]
  foreach box [$slice_master getObstructions] {
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    switch [$inst getOrient] {
      R0 {
        set y0 [expr {$origin_y + [$box yMin]}]
        set y1 [expr {$origin_y + [$box yMax]}]
      }
      MX {
        set y0 [expr {$origin_y + $height - [$box yMax]}]
        set y1 [expr {$origin_y + $height - [$box yMin]}]
      }
      default {
        error "slice [$inst getName] in [$inst getOrient], expected R0 or MX"
      }
    }
    lappend m6_blockages [odb::dbObstruction_create $block $m6 \
      [expr {$origin_x + [$box xMin]}] $y0 [expr {$origin_x + [$box xMax]}] $y1]
  }
  $inst swapMaster $twin_master
}
puts "groute: [llength $m6_blockages] M6 blockages stand in for the slices' own"

# Over each slice the grid's M7 pads (0.16 um wide, every 2.7 um up each
# supply strap) cut the M7 tracks beside them, so that no net can cross the
# slice on those tracks. The router takes a track away only in the gcells
# that hold a pad, about one in five, and so counts the tracks free for a
# crossing in between: run 018's route ended on two nets that it had put in
# one M7 column beside the pads at x = 235.7 um, and the mend could not
# part them. For global route alone, an M7 blockage covers each pad column
# from the slice's lower edge to its upper one, widened by the layer's
# spacing, and is removed with the M6 blockages before the database is saved.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_reach [$m7 getSpacing]
set m7_blockages {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $twin_master} {
    continue
  }
  set box [$inst getBBox]
  set columns [dict create]
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
          continue
        }
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] ||
            [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        dict set columns "[$shape xMin] [$shape xMax]" 1
      }
    }
  }
  foreach column [dict keys $columns] {
    lassign $column x0 x1
    lappend m7_blockages [odb::dbObstruction_create $block $m7 \
      [expr {$x0 - $m7_reach}] [$box yMin] [expr {$x1 + $m7_reach}] [$box yMax]]
  }
}
if {[llength $m7_blockages] == 0} {
  error "no M7 pad found over the slices"
}
puts "groute: [llength $m7_blockages] M7 blockages over the slices' pad columns"

proc restore_slices {} {
  global block slice_master twin_master m6_blockages m7_blockages
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $twin_master} {
      $inst swapMaster $slice_master
    }
  }
  foreach blockage [concat $m6_blockages $m7_blockages] {
    odb::dbObstruction_destroy $blockage
  }
  odb::dbLib_destroy [$twin_master getLib]
}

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
