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
