# ----------------------------------------------------------------------------
# boundary_registers.tcl
# Slice boundary registers in columns under their pins
# ----------------------------------------------------------------------------
# Every register that drives or takes a slice pin is placed in a band at the
# top of the strip, at the x of that pin, before global placement. Left to
# the placer, the port registers move into the middle channel beside the
# slice pins, and each byte-interleaved pin net then has to cross the near
# pair with a jog. The slices leave no horizontal track for that jog, so it
# overflowed the vertical channel. Placed in columns, each slice net climbs
# straight up on M7, and the untangling of the pin order stays in the strip.
# The slice registers its configuration inputs itself, so the register
# file's map and clear registers are left to the placer beside the file.
# The flag and record captures are left to the placer as well. Held under
# the pins of the east slices, they pulled the writer's queues against the
# east edge of the writer band, where the strip overflowed (run 005).

# the flop itself, or the flop behind one inverter or buffer
proc boundary_flop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[$master isSequential]} {
    return $inst
  }
  if {![regexp {^(INV|BUF)} [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach far [[$iterm getNet] getITerms] {
      set far_master [[$far getInst] getMaster]
      if {![$far_master isBlock] && [$far_master isSequential]} {
        return [$far getInst]
      }
    }
  }
  return ""
}

# place_boundary_registers: returns the registers placed, all FIRM
proc place_boundary_registers {} {
  set block [ord::get_db_block]
  set site  [ord::microns_to_dbu 0.054]
  set row   [ord::microns_to_dbu 0.270]

  # band under the near row
  set slices {}
  set strip_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sac_slice"} {
      lappend slices $inst
      set bottom [[$inst getBBox] yMin]
      if {$strip_top == 0 || $bottom < $strip_top} {
        set strip_top $bottom
      }
    }
  }
  set band_top [expr {($strip_top - [ord::microns_to_dbu 1.08]) / $row * $row}]

  # the near row, below the middle channel
  set near_slices {}
  foreach slice $slices {
    if {[[$slice getBBox] yMin] == $strip_top} {
      lappend near_slices $slice
    }
  }

  # one register a pin, skipping the shared nets (clock, reset, scan enable),
  # the configuration port and the flag outputs
  set placed {}
  set wanted {}
  set launches 0
  foreach slice $slices {
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 3} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match cfg_* $pin] || [string match flag_* $pin] || $pin eq "unmapped"} {
        continue
      }
      set pin_x [lindex [$iterm getAvgXY] 1]
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $slice} {
          continue
        }
        set flop [boundary_flop $cell]
        if {$flop eq "" || [lsearch -exact $placed $flop] >= 0} {
          continue
        }
        lappend placed $flop

        # A near slice's port edge faces the middle channel, so an inverter
        # or buffer between a register and its input would sit beside the
        # pin, and the register's QN would drive the whole crossing of the
        # slice, 74 um. The 11 slew misses of run 025d3 were such nets,
        # routed over up to twice their span. The cell goes beside its
        # register instead, four times as strong, and drives the crossing.
        # The far row's nets are longer and get repair buffers of their
        # own; with launch cells as well they detoured on the global
        # route (run 028b).
        set launch ""
        if {$cell ne $flop && $slice in $near_slices && [$iterm getIoType] eq "INPUT"} {
          set launch $cell
          set stronger [regsub {x[0-9p]+(f?)_ASAP7} [[$cell getMaster] getName] {x4\1_ASAP7}]
          set master [[ord::get_db] findMaster $stronger]
          if {$master eq "NULL"} {
            error "no master $stronger for launch cell [$cell getName]"
          }
          $cell swapMaster $master
          lappend placed $cell
          incr launches
        }
        lappend wanted [list $pin_x $flop $launch]
      }
    }
  }

  # rows filled downward from the band top, west to east
  set rows 24
  for {set index 0} {$index < $rows} {incr index} {
    set next_free($index) 0
  }
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item pin_x flop launch
    set width [[$flop getMaster] getWidth]
    if {$launch ne ""} {
      set width [expr {$width + [[$launch getMaster] getWidth]}]
    }
    set x [expr {($pin_x - $width / 2) / $site * $site}]
    set chosen -1
    for {set index 0} {$index < $rows} {incr index} {
      if {$next_free($index) <= $x} {
        set chosen $index
        break
      }
    }
    if {$chosen < 0} {
      set chosen 0
      for {set index 1} {$index < $rows} {incr index} {
        if {$next_free($index) < $next_free($chosen)} {
          set chosen $index
        }
      }
      set x $next_free($chosen)
    }
    set next_free($chosen) [expr {$x + $width}]
    set y [expr {$band_top - ($chosen + 1) * $row}]
    set orient [expr {(($y / $row) % 2) ? "MX" : "R0"}]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    if {$launch ne ""} {
      $launch setOrient $orient
      $launch setLocation [expr {$x + [[$flop getMaster] getWidth]}] $y
      $launch setPlacementStatus FIRM
    }
  }
  puts "boundary: [expr {[llength $placed] - $launches}] registers in columns under the slice pins, $launches launch cells beside them"
  return $placed
}
