# ----------------------------------------------------------------------------
# pins.tcl
# Slice ports on the south edge in the top's order
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
set bits_of {}
foreach bterm [$block getBTerms] {
  set name [bterm_name $bterm]
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> bus bit]} {
    error "port $name has no bus and bit"
  }
  dict lappend bits_of $bus [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}

# bit 0 of each bus lies furthest west
set ordered {}
foreach bus $port_order {
  if {![dict exists $bits_of $bus]} {
    error "port $bus of the pin order is not in the netlist"
  }
  foreach entry [lsort -integer -index 0 [dict get $bits_of $bus]] {
    lappend ordered [lindex $entry 1]
  }
  dict unset bits_of $bus
}
if {[dict keys $bits_of] ne "clk"} {
  error "ports without a place in the pin order: [dict keys $bits_of]"
}

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# The slots are spread evenly over the whole edge on M5 tracks and centred on
# it. clk takes the middle slot, so it sits at the centre of the port edge.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set slot_count [expr {[llength $ordered] + 1}]
set step [expr {[llength $tracks] / ($slot_count + 1)}]
if {$step < $pin_min_tracks} {
  error "$slot_count pins need [expr {$pin_min_tracks * ($slot_count + 1)}] tracks, the edge has [llength $tracks]"
}
set first_track [expr {([llength $tracks] - 1 - ($slot_count - 1) * $step) / 2}]
set centre_slot [expr {$slot_count / 2}]

set slot 0
foreach name [linsert $ordered $centre_slot clk] {
  set x [ord::dbu_to_microns [lindex $tracks [expr {$first_track + $slot * $step}]]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2.0}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  incr slot
}

puts [format "pins          %d at %d tracks (%.3f um), clk at x = %.3f um" \
  $slot_count $step [expr {$step * $track_pitch}] \
  [ord::dbu_to_microns [lindex $tracks [expr {$first_track + $centre_slot * $step}]]]]
