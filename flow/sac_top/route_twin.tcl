# ----------------------------------------------------------------------------
# route_twin.tcl
# Global-route layers and the routing twin of the slices
# ----------------------------------------------------------------------------
# Shared by the global route (5_1_global_route.tcl) and the incremental
# global route of the buffer ECO on the routed top (5_3_buffer.tcl).

# Layers and their adjustments for global route
proc route_layers {} {
  global clock_layers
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
}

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
# route_twin_enter swaps the slices for the twin and adds the blockages;
# restore_slices undoes both. The blockages stay in globals, since the
# global route's own reports count the M7 ones.
proc route_twin_enter {} {
  global block slice_master twin_master m6_blockages m7_blockages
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
}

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

