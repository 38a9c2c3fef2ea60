# ----------------------------------------------------------------------------
# m7_cover.tcl
# M7 wires over the slice at the top's track share
# ----------------------------------------------------------------------------
# The near slices lie under the slice nets that the top routes on M7. Each
# filled track gets one wire of the layer's width over the die's height,
# tied to VSS so that the extractor counts it as ground, and the tracks are
# filled evenly at the given share. Returns the filled and all tracks.
proc draw_m7_cover {density} {
  set block [ord::get_db_block]
  set m7    [[ord::get_db_tech] findLayer M7]
  set vss   [$block findNet VSS]
  if {$m7 eq "NULL" || $vss eq "NULL"} {
    error "the database has no M7 layer or no VSS net"
  }

  set pitch [$m7 getPitch]
  set width [$m7 getWidth]
  set die   [$block getDieArea]
  set x0    [expr {[$die xMin] + $pitch / 2}]
  set swire [odb::dbSWire_create $vss ROUTED]
  set tracks 0
  set filled 0
  for {set x $x0} {$x + $width / 2 <= [$die xMax]} {incr x $pitch} {
    if {int(($tracks + 1) * $density) > int($tracks * $density)} {
      odb::dbSBox_create $swire $m7 [expr {$x - $width / 2}] [$die yMin] \
        [expr {$x + $width / 2}] [$die yMax] STRIPE
      incr filled
    }
    incr tracks
  }
  return [list $filled $tracks]
}

# The same from a list of rectangles in the slice's coordinates (dbu), one
# "x0 y0 x1 y1" a line, as scripts/m7_over_slice.py writes them from the
# top's routed M7. Returns the count drawn.
proc draw_m7_rectangles {file} {
  set block [ord::get_db_block]
  set m7    [[ord::get_db_tech] findLayer M7]
  set vss   [$block findNet VSS]
  if {$m7 eq "NULL" || $vss eq "NULL"} {
    error "the database has no M7 layer or no VSS net"
  }

  set swire [odb::dbSWire_create $vss ROUTED]
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]]} {
      close $stream
      error "unparsed line in $file: $line"
    }
    lassign $line x0 y0 x1 y1
    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
    incr count
  }
  close $stream
  return $count
}
