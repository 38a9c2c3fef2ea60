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

  # one register a pin, skipping the shared nets (clock, reset, scan enable),
  # the configuration port and the flag outputs
  set placed {}
  set wanted {}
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
        if {[$other getInst] eq $slice} {
          continue
        }
        set flop [boundary_flop [$other getInst]]
        if {$flop eq "" || [lsearch -exact $placed $flop] >= 0} {
          continue
        }
        lappend placed $flop
        lappend wanted [list $pin_x $flop]
      }
    }
  }

  # rows filled downward from the band top, west to east
  set rows 24
  for {set index 0} {$index < $rows} {incr index} {
    set next_free($index) 0
  }
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item pin_x flop
    set width [[$flop getMaster] getWidth]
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
    $flop setOrient [expr {(($y / $row) % 2) ? "MX" : "R0"}]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
  }
  puts "boundary: [llength $placed] registers in columns under the slice pins"
  return $placed
}
