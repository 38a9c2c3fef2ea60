# ----------------------------------------------------------------------------
# slew_repair.tcl
# Slew repair on routed wire lengths: buffers after the first global route,
# flavour swaps on the routed top
# ----------------------------------------------------------------------------
# Routed, run 014 had 316 pins over the 320 ps slew limit at SS, on 119
# nets: 60 driven by a port data register's SDFHx1 output, 52 by an HB4
# hold cell. The placement estimate that the tree stage repairs on sees far
# less wire than the route lays: the net of g_port[0].u_port.g_data[6].
# group_data[61], 70 um between its pins, was routed over 168 um, with
# 39.0 fF of wire in the sign-off extraction, against 26.4 fF on the final
# global route's guides and 12.3 fF on placement.
# The global route's parasitics sort these nets out better than any margin
# on placement: at 260 ps they flag 362 pins, 164 of the 316 (run 014).

# Pins over a limit in ps at SS, from the check report, which is kept. The
# limit is set on the design for the report alone, and set back to the
# libraries' 320 ps after it.
proc slew_violators {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -scenes SS -max_count 1000000 > $file
  set_max_transition 320 [current_design]
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [lindex [regexp -inline -all {\S+} $line] 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
      # An output port stands for the cell that drives it.
      set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
      if {![llength $pin]} {
        continue
      }
    }
    if {[llength $pin] != 1} {
      close $stream
      error "slew report line names no single pin or port: $line"
    }
    lappend pins $pin
  }
  close $stream
  return $pins
}

# The one driving cell of each net with a pin in pins, as a dictionary of
# instance name to its output pin; nets driven by a port, a slice or a
# macro, clock nets and nets kept from repair are left out.
proc slew_drivers {pins} {
  set drivers [dict create]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $outputs] != 1} {
      continue
    }
    set db_pin [sta::sta_to_db_pin [lindex $outputs 0]]
    set inst [$db_pin getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set drivers [$inst getName] [lindex $outputs 0]
  }
  return $drivers
}

# Drive strength from a cell name: 1 for x1, 0.67 for xp67, 10 for x10.
proc slew_drive {master} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7} $master -> whole fraction]} {
    error "no drive strength in the cell name $master"
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return [expr {$whole + double("0.$fraction")}]
}

# A buffer beside the driver of each net over limit on the parasitics in
# place, driving all the net's loads: the driver then sees the buffer's pin
# and the routed wire the buffer's drive. Only drivers weaker than the
# buffer get one: in run 017 a BUFx4 also went after the BUFx10 that drives
# the log writer's select net to 128 data muxes, which then read 650 ps of
# slew and lost 15 ps of setup routed.
#
# A net with a driver as strong and more than group loads is split instead:
# its loads, in order along the longer side of their box, go in runs of at
# most group to a buffer at each run's centre. Routed, run 019b kept 113 of
# its 149 pins over the limit on five such nets, the log writer's select
# nets among them: a BUFx10 to 62 data muxes over 45 um by 24 um read
# 497 ps, since the far muxes sit behind the whole wire's resistance
# whatever drives it. Returns the number of buffers.
#
# Nets whose pins span at least long_span um get their buffer from the
# lower limit long_limit on: routed, such nets gain more slew over the
# global route than short ones (run 022t, section 2 of runs/025-top-port-rows.rst).
proc buffer_slew_nets {limit cell file {group 16} {long_limit {}} {long_span {}}} {
  set drivers [slew_drivers [slew_violators $limit $file]]
  if {$long_limit ne {}} {
    set long 0
    dict for {name pin} [slew_drivers [slew_violators $long_limit [file rootname $file].long.txt]] {
      if {[dict exists $drivers $name]} {
        continue
      }
      if {[net_span [sta::sta_to_db_net [get_nets -of_objects $pin]]] >= $long_span} {
        dict set drivers $name $pin
        incr long
      }
    }
    puts "slew: $long nets of $long_span um or more over $long_limit ps join those over $limit ps"
  }
  set strength [slew_drive $cell]
  set count 0
  set strong 0
  set split_nets 0
  set split_buffers 0
  dict for {name pin} $drivers {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set net [get_nets -of_objects $pin]
    if {[slew_drive [$master getName]] >= $strength} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] <= $group} {
        incr strong
        continue
      }
      incr split_buffers [split_slew_net $net $loads $cell $group $split_nets]
      incr split_nets
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
      -buffer_name slew_buffer_$count -net_name slew_net_$count
    incr count
  }
  puts "slew: $count nets over $limit ps at SS get a $cell beside their driver; $split_nets with a driver as strong and over $group loads are split by $split_buffers buffers; $strong with a driver as strong and fewer loads are left"
  return [expr {$count + $split_buffers}]
}

# Half the perimeter of the box of a net's pins, in um
proc net_span {db_net} {
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# The split of one net: returns the number of buffers.
proc split_slew_net {net loads cell group index} {
  set points {}
  foreach load $loads {
    set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
    lappend points [list $load \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set runs [expr {([llength $points] + $group - 1) / $group}]
  set size [expr {([llength $points] + $runs - 1) / $runs}]
  set net_name [get_full_name $net]
  for {set run 0} {$run < $runs} {incr run} {
    set chunk [lrange $points [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach point $chunk {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {$x / [llength $chunk]}]
    set y [expr {$y / [llength $chunk]}]
    insert_buffer -load_pins [lmap point $chunk {lindex $point 0}] -buffer_cell $cell \
      -location [list $x $y] -buffer_name slew_split_${index}_$run -net_name slew_split_net_${index}_$run
  }
  puts "slew: $net_name split into $runs runs of at most $size loads"
  return $runs
}

# Flavour swaps on the routed top: the drivers of nets over limit that can
# take a faster flavour of their cell, which has the same layout, as a
# dictionary of instance name to output pin.
proc slew_swap_candidates {limit file} {
  set candidates [dict create]
  dict for {name pin} [slew_drivers [slew_violators $limit $file]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[eco_flavour [[$inst getMaster] getName]] ni {"" SL}} {
      dict set candidates $name $pin
    }
  }
  return $candidates
}

# The candidates whose output has at least guard of hold slack in the mode
# whose constraints are loaded. A faster driver takes hold slack from every
# path through it.
proc slew_hold_filter {candidates guard} {
  set kept [dict create]
  dict for {name pin} $candidates {
    if {[get_property $pin slack_min] >= $guard} {
      dict set kept $name $pin
    }
  }
  return $kept
}

# Each candidate takes the SL flavour. Returns the number of swaps.
proc slew_swap {candidates} {
  dict for {name pin} $candidates {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    $inst swapMaster [eco_with_flavour [[$inst getMaster] getName] SL]
  }
  return [dict size $candidates]
}
