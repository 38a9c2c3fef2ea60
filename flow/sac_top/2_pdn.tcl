# ----------------------------------------------------------------------------
# 2_pdn.tcl
# Top power grid from the rails to M9 bumps
# ----------------------------------------------------------------------------
source flow/common/session.tcl
set_thread_count $::env(TOP_THREADS)

set build $::env(TOP_BUILD)
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Each M6 strap lies under an M8 strap of its own net, so that the strip's
# pads are via stacks alone, VDD 2.7 um above VSS. No M7 strap is drawn
# anywhere, because every slice net climbs over the near pair on M7. The
# four slices draw 318 mW through M8 and M9 (their own sign-off run), so
# both carry straps close to their width and spacing rules, M8 at 1.6 um
# every 5.4 um a net and M9 at 1.8 um every 6 um a net. The M6 offset puts
# a VDD strap in the rows between the strip and the near slices. The M9
# offset puts a VDD strap 1.5 um west and a VSS strap 1.5 um east of each
# slice's centre line (checked below), where the slices' current enters.
set strap_pitch 10.8
set rail_gap    2.7
set m6_width    0.288
set m6_offset   1.6
set m8_width    1.6
set m8_pitch    5.4
set m8_offset   [expr {$m6_offset + $m6_width / 2 - $m8_width / 2}]
set m9_width    1.8
set m9_pitch    6.0
set m9_offset   1.38

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $strap_pitch -offset $m6_offset \
  -spacing [expr {$rail_gap - $m6_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$rail_gap - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Denser V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Log macros
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars, reached from the core grid's M5 straps.
define_pdn_grid -name log_macros -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE
add_pdn_connect -grid log_macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Port register rows
# ----------------------------------------------------------------------------
# The 48 rows below the slices hold the slice port registers and the port
# groups' clock trees. On run 022t they read the worst drop of the die
# (26.3 mV on VDD at y = 44.55 um), in the rows from 44.0 to 44.8 um where
# the groups' BUFx12 clock buffers stand, up to 0.1 mW in 10.8 um of a row:
# midway between two M6 straps of a net 10.8 um apart, and up to 5.4 um
# along 0.018 um rails from the nearest M5 pair.
#
# So each full-width M6 strap whose copy half a pitch above falls in those
# 48 rows is repeated there, with its V5 cuts to the M5 pairs. In the
# copy_rows rows above the writer band's top, each M5 pair is repeated half a
# pitch east with the via stacks of the original, down to the rails and up
# to M6. Repeated pairs in all 48 rows (runs 023, 025a and 025b) routed far
# slower than run 022s: 445 to 450 markers after ten iterations against 126.
# The band's vertical edges fall midway between two pairs, where the
# repeated pairs stand, and run 023's route ended on markers at the band's
# top corners, so near those edges the repeated pair starts edge_copy_rise
# above the band's top.
#
# Grid estimate on run 022t's routed cells and sign-off power
# (runs/025-grid-estimate.sh): 3.84% on VDD and 3.26% on VSS before; 1.70%
# and 1.82% with this grid; 1.64% and 1.80% with the pairs repeated in all
# 48 rows.
set dense_rows     48
set copy_rows      16
set edge_keep      1.5
set edge_copy_rise 1.08
set slice_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sac_slice"} {
    set y [[$inst getBBox] yMin]
    if {$slice_bottom eq {} || $y < $slice_bottom} {
      set slice_bottom $y
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dense_y0   [expr {$slice_bottom - $dense_rows * $row_height}]
set half_pitch [dbu [expr {$strap_pitch / 2}]]

proc box_via {box} {
  if {[$box getBlockVia] ne "NULL"} {
    return [$box getBlockVia]
  }
  return [$box getTechVia]
}

# M6: each full-width strap whose copy falls in the rows, with its V5 cuts
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set spans {}
  foreach old [[$block findNet $net] getSWires] {
    if {$old eq $wire} {
      continue
    }
    foreach box [$old getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" &&
          [$box xMax] - [$box xMin] > [dbu 100]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2 + $half_pitch}]
        if {$y > $dense_y0 && $y < $slice_bottom} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set copies 0
  foreach old [[$block findNet $net] getSWires] {
    if {$old eq $wire} {
      continue
    }
    foreach box [$old getWires] {
      set inside 0
      foreach span $spans {
        if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      if {[$box isVia]} {
        set via [box_via $box]
        if {[[$via getBottomLayer] getName] ne "M5"} {
          continue
        }
        odb::dbSBox_create $wire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2 + $half_pitch}] STRIPE
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $half_pitch}] \
          [$box xMax] [expr {[$box yMax] + $half_pitch}] STRIPE
      } else {
        continue
      }
      incr copies
    }
  }
  puts "port register rows: [llength $spans] $net M6 straps repeated, $copies shapes"
  if {![llength $spans]} {
    error "no $net M6 strap repeated in the port register rows"
  }
}

# M5: each pair with its via stacks, kept off the log macros, whose M4 pins
# the stacks could reach
set band_edges {}
set band_top   {}
foreach region [$block getRegions] {
  if {[$region getName] ne "writer_band"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend band_edges [$box xMin] [$box xMax]
    set band_top [$box yMax]
  }
}
if {[llength $band_edges] != 2} {
  error "writer_band: expected one box, found [expr {[llength $band_edges] / 2}]"
}
set copy_y0 $band_top
set copy_y1 [expr {$band_top + $copy_rows * $row_height}]
if {$copy_y1 > $slice_bottom} {
  error "repeated M5 pairs would reach above the slices' bottom edge"
}
set macro_halo [dbu 1.08]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
      [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
  }
}
foreach net {VDD VSS} {
  # straps reaching the rows, each with the height its copy starts from
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] >= $copy_y1} {
        set x [expr {([$box xMin] + [$box xMax]) / 2 + $half_pitch}]
        set from $copy_y0
        foreach edge $band_edges {
          if {abs($x - $edge) < [dbu $edge_keep]} {
            set from [expr {$band_top + [dbu $edge_copy_rise]}]
          }
        }
        lappend straps [list [$box xMin] [$box xMax] $from]
      }
    }
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set copies 0
  foreach old [[$block findNet $net] getSWires] {
    if {$old eq $wire} {
      continue
    }
    foreach box [$old getWires] {
      set strap [expr {![$box isVia] && [[$box getTechLayer] getName] eq "M5"}]
      set from {}
      foreach candidate $straps {
        lassign $candidate sx0 sx1 start
        if {[$box xMin] >= $sx0 && [$box xMax] <= $sx1} {
          set from $start
        }
      }
      if {$from eq {} || [$box yMax] <= $from || [$box yMin] >= $copy_y1 ||
          [$box xMax] + $half_pitch > [[$block getCoreArea] xMax]} {
        continue
      }
      if {!$strap && ([$box yMin] < $from || [$box yMax] > $copy_y1)} {
        continue
      }
      set kept 1
      foreach area $keep_out {
        lassign $area kx0 ky0 kx1 ky1
        if {!$strap && [$box xMax] + $half_pitch > $kx0 && [$box xMin] + $half_pitch < $kx1 &&
            [$box yMax] > $ky0 && [$box yMin] < $ky1} {
          set kept 0
        }
      }
      if {!$kept} {
        continue
      }
      if {[$box isVia]} {
        odb::dbSBox_create $wire [box_via $box] [expr {([$box xMin] + [$box xMax]) / 2 + $half_pitch}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      } elseif {$strap} {
        odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $half_pitch}] \
          [expr {max([$box yMin], $from)}] [expr {[$box xMax] + $half_pitch}] \
          [expr {min([$box yMax], $copy_y1)}] STRIPE
      } else {
        odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $half_pitch}] [$box yMin] \
          [expr {[$box xMax] + $half_pitch}] [$box yMax] STRIPE
      }
      incr copies
    }
  }
  puts "port register rows: $copies $net M5 shapes repeated"
}

# Slice centre lines
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sac_slice"} {
    set box [$inst getBBox]
    lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set centres [lsort -unique -real $centres]

foreach net {VDD VSS} side {-1 1} {
  set m9_centres {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend m9_centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  foreach centre $centres {
    set want [expr {$centre + $side * $m9_pitch / 4}]
    set gap [tcl::mathfunc::min {*}[lmap x $m9_centres {expr {abs($x - $want)}}]]
    if {$gap > 0.3} {
      error [format "no %s M9 strap within 0.3 um of x = %.2f um" $net $want]
    }
  }
}

# ----------------------------------------------------------------------------
# M7 pads
# ----------------------------------------------------------------------------
# M8 reaches each M6 strap of its own net (the slices' supply pins and the
# strip's straps) through a short M7 pad in columns every 10.8 um, VSS
# columns half that from VDD. The columns stay at fixed x for every strap,
# so that they take the same few M7 tracks over the whole die. A pad spans from the M6 strap to the nearest
# point of the M8 strap, with V6 and V7 arrays of two by four cuts at a
# 0.078 um pitch, the deck's spacing for V6.
set pad_width  0.16
set pad_pitch  10.8
set cut_pitch  0.078
set reach      3.0
set m7_pitch   0.064
set m7_offset  0.016
set centre_width 0.544
set centre_cuts  6
set centre_keep  1.2

set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7    [$tech findLayer M7]

# M6 boxes of one net: core straps, and slice pins placed in R0 or MX
proc m6_boxes {net} {
  set block [ord::get_db_block]
  set boxes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sac_slice"} {
      continue
    }
    set bbox [$inst getBBox]
    set orientation [$inst getOrient]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set x0 [expr {[$bbox xMin] + [$box xMin]}]
          set x1 [expr {[$bbox xMin] + [$box xMax]}]
          switch $orientation {
            R0 {
              set y0 [expr {[$bbox yMin] + [$box yMin]}]
              set y1 [expr {[$bbox yMin] + [$box yMax]}]
            }
            MX {
              set y0 [expr {[$bbox yMax] - [$box yMax]}]
              set y1 [expr {[$bbox yMax] - [$box yMin]}]
            }
            default {
              error "slice [$inst getName] in $orientation, expected R0 or MX"
            }
          }
          lappend boxes [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  return $boxes
}

proc m8_boxes {net} {
  set boxes {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Columns of cuts, centred on x, filling the height from y0 to y1
proc add_cuts {wire via x y0 y1 {columns 2}} {
  global cut_pitch
  set pitch [dbu $cut_pitch]
  set rows [expr {max(1, ($y1 - $y0 - [dbu 0.032]) / $pitch + 1)}]
  set first [expr {($y0 + $y1) / 2 - ($rows - 1) * $pitch / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set dx [expr {round(($column - ($columns - 1) / 2.0) * $pitch)}]
      odb::dbSBox_create $wire $via [expr {$x + $dx}] [expr {$first + $row * $pitch}] STRIPE
    }
  }
}

set die [$block getDieArea]
set pad_count [dict create VDD 0 VSS 0]
foreach net {VDD VSS} column_offset [list 0.0 [expr {$pad_pitch / 2}]] {
  set targets [m6_boxes $net]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set half [dbu [expr {$pad_width / 2}]]
  set via_half [dbu [expr {1.5 * $cut_pitch + 0.016}]]
  # The V7 array's M8 enclosure reaches 0.137 um from its centre, so the
  # array keeps 0.144 um inside the strap's edge (M8.L.1 slivers otherwise).
  set m8_keep [expr {$via_half + [dbu 0.011]}]

  foreach strap [m8_boxes $net] {
    lassign $strap sx0 sy0 sx1 sy1
    set column [expr {[um $sx0] + $column_offset + $pad_pitch / 4}]
    while {$column < [um $sx1]} {
      set x [dbu [expr {round(($column - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]]
      set column [expr {$column + $pad_pitch}]
      set near_centre 0
      foreach centre $centres {
        if {abs([um $x] - $centre) < $centre_keep} {
          set near_centre 1
        }
      }
      if {$near_centre} {
        continue
      }

      # nearest M6 box of this net under the column
      set best {}
      set best_gap [dbu $reach]
      foreach target $targets {
        lassign $target tx0 ty0 tx1 ty1
        if {$x - $half < $tx0 || $x + $half > $tx1} {
          continue
        }
        set y8 [expr {max($sy0 + $m8_keep, min($sy1 - $m8_keep, ($ty0 + $ty1) / 2))}]
        set gap [expr {abs($y8 - ($ty0 + $ty1) / 2)}]
        if {$gap <= $best_gap} {
          set best [list $ty0 $ty1 $y8]
          set best_gap $gap
        }
      }
      if {$best eq {}} {
        continue
      }

      lassign $best ty0 ty1 y8
      set y6 [expr {($ty0 + $ty1) / 2}]
      odb::dbSBox_create $wire $m7 [expr {$x - $half}] [expr {min($y6, $y8) - $via_half - [dbu 0.011]}] \
        [expr {$x + $half}] [expr {max($y6, $y8) + $via_half + [dbu 0.011]}] STRIPE
      add_cuts $wire $via67 $x $ty0 $ty1
      add_cuts $wire $via78 $x [expr {$y8 - $via_half}] [expr {$y8 + $via_half}]
      dict incr pad_count $net
    }
  }
}

# The IR-drop analysis takes a slice's current at the midpoint of each of
# its M6 supply pins, on the slice's centre line, which is 2 to 6 um from
# the nearest column above. So each pin gets a pad there of the widest M7
# width in the deck's table, with six cut columns, VDD just west of the line
# and VSS ten tracks east of it.
foreach net {VDD VSS} tracks {0 10} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set half [dbu [expr {$centre_width / 2}]]
  set via_half [dbu [expr {1.5 * $cut_pitch + 0.016}]]
  set m8_keep [expr {$via_half + [dbu 0.011]}]
  set straps [m8_boxes $net]
  set targets [m6_boxes $net]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sac_slice"} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - 5 * $m7_pitch}]
    set x [dbu [expr {(round(($centre - $m7_offset) / $m7_pitch) + $tracks) * $m7_pitch + $m7_offset}]]
    foreach target $targets {
      lassign $target tx0 ty0 tx1 ty1
      if {$tx0 < [$box xMin] || $tx1 > [$box xMax] || $ty0 < [$box yMin] || $ty1 > [$box yMax]} {
        continue
      }
      set y6 [expr {($ty0 + $ty1) / 2}]

      # nearest point of an M8 strap of this net above or below
      set y8 {}
      set best_gap [dbu $reach]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x - $half < $sx0 || $x + $half > $sx1} {
          continue
        }
        set y [expr {max($sy0 + $m8_keep, min($sy1 - $m8_keep, $y6))}]
        if {abs($y - $y6) <= $best_gap} {
          set y8 $y
          set best_gap [expr {abs($y - $y6)}]
        }
      }
      if {$y8 eq {}} {
        continue
      }

      odb::dbSBox_create $wire $m7 [expr {$x - $half}] [expr {min($y6, $y8) - $via_half - [dbu 0.011]}] \
        [expr {$x + $half}] [expr {max($y6, $y8) + $via_half + [dbu 0.011]}] STRIPE
      add_cuts $wire $via67 $x $ty0 $ty1 $centre_cuts
      add_cuts $wire $via78 $x [expr {$y8 - $via_half}] [expr {$y8 + $via_half}] $centre_cuts
      dict incr pad_count $net
    }
  }
}
puts "pads: [dict get $pad_count VDD] on VDD, [dict get $pad_count VSS] on VSS"

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Bumps of 10 um stand 18 um apart in both directions on each rail, VSS
# offset from VDD by half that in x and y. A bump feeds every M9 strap of its
# net under it, and each such strap is listed at the bump's centre line for
# the IR-drop analysis. The pitch follows from the slices' 79 mW each on
# 0.0089 mm2 (Specification, section 9.3), and is 8 pitches from one slice
# column's centre line to the other's, so that the columns put a VDD bump
# a quarter pitch west of every slice's centre line and a VSS bump a
# quarter pitch east, over the M9 straps beside the centre pads.
set bump_pitch    18.0
set bump_diameter 10.0
set core [$block getCoreArea]
set first_x [expr {[lindex $centres 0] - $bump_pitch / 4}]
set first_x [expr {$first_x - $bump_pitch * floor(($first_x - [um [$core xMin]]) / $bump_pitch)}]
foreach centre $centres {
  set offset [expr {fmod($centre - $bump_pitch / 4 - $first_x, $bump_pitch)}]
  if {min($offset, $bump_pitch - $offset) > 0.5} {
    error [format "bump columns %.2f um off the slice centre line at x = %.2f um" $offset $centre]
  }
}
set report [open $build/reports/bumps.txt w]
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  for {set bx [expr {$first_x + $shift}]} {$bx < [um [$core xMax]]} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by [expr {[um [$core yMin]] + $bump_pitch / 2 + $shift}]} {$by < [um [$core yMax]]} {set by [expr {$by + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x y0 y1
        if {abs($x - $bx) + $m9_width / 2 > $bump_diameter / 2} {
          continue
        }
        # A bump over a strap's end feeds it from the end inwards.
        set centre [expr {min(max($by, $y0 + $bump_diameter / 2), $y1 - $bump_diameter / 2)}]
        if {abs($centre - $by) > $bump_diameter / 2} {
          continue
        }
        puts $report [format "%s M9 %.3f %.3f" $net $x $centre]
      }
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
# The supplies have no pins. Power enters at the bumps listed above.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

save_stage $build/2_pdn.odb
