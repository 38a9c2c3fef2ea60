# ----------------------------------------------------------------------------
# macros.tcl
# Matrix macros in mirrored pairs along the north edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core [$block getCoreArea]

set matrix {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] is not one of the matrix macros"
  }
  dict set matrix $index $inst
}
set pair_count [expr {[dict size $matrix] / 2}]

set master [[dict get $matrix 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Pair positions
# ----------------------------------------------------------------------------
# Macro m holds fields 2m and 2m+1, so pair p serves in_data bits 128p to
# 128p+127. Each pair is centred over those pins, which keeps the data flow
# straight north. The channel between pin edges takes what the pair pitch
# leaves once the backs of neighbouring pairs are one keep-out apart each.
proc pin_x {name} {
  set box [[find_port $name] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

set data_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {in_data\[*} [bterm_name $bterm]]} {
    incr data_bits
  }
}
set pair_bits [expr {$data_bits / $pair_count}]
set centres {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set low [pin_x "in_data\[[expr {$pair * $pair_bits}]\]"]
  set high [pin_x "in_data\[[expr {($pair + 1) * $pair_bits - 1}]\]"]
  lappend centres [expr {($low + $high) / 2.0}]
}
set pair_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set channel [expr {$pair_pitch - 2.0 * $macro_width - 2.0 * $macro_keepout}]
if {$channel < 2.0 * $macro_keepout} {
  error [format "pair pitch %.2f um leaves no channel between pin edges" $pair_pitch]
}

# Flush with the north edge of the core, so that no short rows lie above.
# place_macro puts the M4 pins on track, so y is taken down to the M4 pitch
# to keep the snapped macro inside the core.
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set macro_y [expr {floor(([ord::dbu_to_microns [$core yMax]] - $macro_height) / $m4_pitch) * $m4_pitch}]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The even macro of a pair is mirrored (MY), so its pins face east into the
# channel and meet the odd macro's west-facing pins.
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set centre [lindex $centres $pair]
  set west_x [expr {$centre - $channel / 2.0 - $macro_width}]
  set east_x [expr {$centre + $channel / 2.0}]
  if {$west_x < $core_west || $east_x + $macro_width > $core_east} {
    error "pair $pair does not fit inside the core"
  }
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $west_x $east_x] orient {MY R0} {
    set inst [dict get $matrix $index]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Hard blockages over each macro and its keep-out, so that the global placer
# sees the same room that the cut rows leave.
set keepout [ord::microns_to_dbu $macro_keepout]
dict for {index inst} $matrix {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout, [$core yMax])}]
}

puts [format "macros        %d pairs at %.3f um pitch, channel %.3f um, y = %.3f um" \
  $pair_count $pair_pitch $channel $macro_y]
