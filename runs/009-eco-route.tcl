# ----------------------------------------------------------------------------
# 009-eco-route.tcl
# Trial ECO with new cells on the routed top (run 009)
# ----------------------------------------------------------------------------
# Run from the repository root like a top stage, with TOP_BUILD at a folder
# that holds 5_4_eco.odb and 5_4_eco.spef. Not part of the flow: see
# runs/009-top-eco-route.rst.
source flow/sac_top/top_stage.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_4_eco.odb
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build/reports
file mkdir $report_dir

# The extraction of 5_4_extract.tcl stands for every net that this stage
# leaves alone, since flavour swaps move no wire. New and changed nets are
# estimated from placement.
set ::clock_tree_built 1
est::set_parasitics_src placement
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_4_eco.spef
}
read_mode_constraints func

# Margins in ps, slew in percent of the limit
set setup_margin   5.0
set hold_margin    10.0
set hold_threshold 2.0
set slew_margin    10

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# As in the tree stage, scan_en is left free in mode shift so that the gated
# registers are clocked, and its own paths are false.
proc read_shift_constraints {} {
  read_mode_constraints shift
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Worst slack of one corner
proc worst_slack {delay scene} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return [format %.1f $worst]
}

# Pins over their slew limit, written to a report
proc slew_violations {scene file} {
  tee -variable text -quiet [list report_check_types -max_slew -violators -scenes $scene]
  set channel [open $file w]
  puts $channel $text
  close $channel
  set lines [regexp -all -inline -line {^\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text]
  if {[llength $lines] == 0} {
    return "0 pins"
  }
  return "[llength $lines] pins, worst [lindex [lindex $lines 0] 0] [lindex [lindex $lines 0] 2] ps"
}

# Setup, hold and slew in both modes
proc report_eco_figures {label} {
  global report_dir
  puts "eco_route $label: func setup SS [worst_slack max SS] ps, hold FF [worst_slack min FF] ps, hold SS [worst_slack min SS] ps"
  report_tns -digits 1
  foreach scene {SS FF} {
    puts "eco_route $label: slew over the limit at $scene: [slew_violations $scene $report_dir/5_5_$label.slew_$scene.txt]"
  }
  read_shift_constraints
  puts "eco_route $label: shift hold FF [worst_slack min FF] ps, hold SS [worst_slack min SS] ps"
  read_mode_constraints func
}

report_eco_figures before

# ----------------------------------------------------------------------------
# Cells before the edits
# ----------------------------------------------------------------------------
# Fillers, if any
set filler_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filler_count
  }
}
if {$filler_count > 0} {
  remove_fillers
}

# Every cell as it stood, to find what the edits add, resize or move
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Routed, flop outputs that drive a scan hop and a second load up to 72 um
# away, and the earlier hold cells that drive 50 um of wire, read up to
# 505 ps of slew at SS against 320 (run 007e). The resizer's own repair is
# not used here: on run 007f it put 255 buffers along the wires, many of
# them over a slice where no site is free, the legaliser moved them up to
# 60 um away, and the rerouted nets left setup at -141.9 ps and 185 pins
# over the limit at SS. Only drivers change here, in place. The port nets
# and the hold cells of the earlier stages are left alone.
set port_nets [get_nets [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set earlier_hold_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
set_dont_touch $port_nets
set_dont_touch $earlier_hold_cells

# Pins over the limit or within the margin of it, at either corner, get a
# driver of the same kind with at least twice the drive, in up to three
# rounds. Drivers that are no inverter or buffer are listed and left.
set slew_rounds 3

# Drivers of pins within the margin of their limit, at either corner
proc slew_residue {margin_percent} {
  set residue [dict create]
  foreach scene {SS FF} {
    tee -variable text -quiet [list report_check_types -max_slew -max_count 1000 -scenes $scene]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+)} $line -> name limit slack]
          || $slack >= $limit * $margin_percent / 100.0} {
        continue
      }
      set pin [get_pins $name]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver eq ""} {
        continue
      }
      dict set residue [get_full_name $driver] $name 1
    }
  }
  return $residue
}

# Drive strength from the size in a cell's name: x1, xp5, x1p5, x12f
proc cell_size {text} {
  regsub {^p} $text {0p} text
  return [expr {double([string map {p .} $text])}]
}

# A stronger cell of the same function and flavour: an inverter or buffer
# with at least twice the drive, any other cell with the next larger drive.
# Clock gates, the tree's own buffers and the hold cells keep their size.
proc stronger_cell {cell} {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match HB* $master]
      || [string match clkbuf* [get_full_name $cell]] || [string match clkload* [get_full_name $cell]]
      || ![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind size fast flavour]} {
    return ""
  }
  set size [cell_size $size]
  set factor [expr {$kind in {INV BUF} ? 2.0 : 1.01}]
  set choice ""
  set choice_size 0
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
    set name [get_property $lib_cell name]
    if {[regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_} $name -> other_kind other] && $other_kind eq $kind} {
      set other [cell_size $other]
      if {$other >= $factor * $size && ($choice eq "" || $other < $choice_size)} {
        set choice $name
        set choice_size $other
      }
    }
  }
  return $choice
}

# Residual slew
for {set round 0} {$round < $slew_rounds} {incr round} {
  set residue [slew_residue $slew_margin]
  set fixes 0
  dict for {driver_name pins} $residue {
    set driver_cell [get_cells -of_objects [get_pins $driver_name]]
    set stronger [stronger_cell $driver_cell]
    if {$stronger ne ""} {
      replace_cell $driver_cell $stronger
    } elseif {[regexp {^HB.*_75t_(SL|L|R)$} [get_property $driver_cell ref_name] -> flavour]} {
      # A hold cell of the tree stage that drives a long wire gets a buffer
      # beside it, which adds to its delay and drives the wire
      if {[get_property [get_pins $driver_name] slack_max] < $setup_margin + 20.0} {
        puts "eco_route slew: no setup slack for a buffer at $driver_name"
        continue
      }
      set net [get_nets -of_objects [get_pins $driver_name]]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set location [[sta::sta_to_db_inst $driver_cell] getLocation]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_$flavour \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name eco_slew -net_name eco_slew_net
    } else {
      puts "eco_route slew: nothing to do at $driver_name"
      continue
    }
    incr fixes
  }
  puts "eco_route slew round $round: [dict size $residue] drivers near the limit, $fixes repaired"
  if {$fixes == 0} {
    break
  }
}

# The resizer's setup repair is not run here: on the routed top it stops in
# the global router's callback (signal 11), as in the flavour-swap ECO. The
# next stage mends setup by flavour swaps on this stage's extraction.
unset_dont_touch $port_nets
unset_dont_touch $earlier_hold_cells

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The scan hops between the writer queues' gated groups miss hold by the
# routed skew between the two subtrees, with no cell on the path to swap
# (run 007e). Each endpoint below the threshold in either mode gets a delay
# cell in front of its pin, one step longer in each round until it meets
# the margin, and a second cell in front of the first where the longest is
# not enough. The list runs from the shortest delay at FF to the longest,
# without the SLVT flavour.
#
# Endpoints between the threshold and the margin are left alone. All of
# them took 265 cells, half of them in the strip between the slices, and
# their nets, routed among the strip's own, still had 2,692 violations
# after six rounds of detailed route.
set hold_cells {
  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}
set hold_rounds 16

# A step is taken only where the pin's setup slack covers the setup margin
# and the step's own delay at SS, which is up to 40 ps for a new cell and
# up to 20 ps for one step longer.
set new_cell_delay  40.0
set cell_step_delay 20.0

# Endpoints below the hold margin in the current mode, with the worst slack
# of either corner
proc hold_endpoints {margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [$path_end pin]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

# Endpoints below the margin in either mode
proc hold_misses {margin} {
  set misses [hold_endpoints $margin]
  read_shift_constraints
  dict for {pin slack} [hold_endpoints $margin] {
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  read_mode_constraints func
  return $misses
}

# Delay cells
set skipped [dict create]
set treated [dict create]
for {set round 0} {$round < $hold_rounds} {incr round} {
  set misses [hold_misses $hold_margin]
  set steps 0
  dict for {name slack} $misses {
    if {[dict exists $skipped $name] || (![dict exists $treated $name] && $slack >= $hold_threshold)} {
      continue
    }
    dict set treated $name 1
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      dict set skipped $name $slack
      continue
    }
    set setup_slack [expr {[get_property $pin slack_max] - $setup_margin}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set driver_cell [get_cells -quiet -of_objects $driver]
    set index -1
    if {$driver_cell ne "" && [string match eco_hold* [get_full_name $driver_cell]]} {
      set index [lsearch $hold_cells [get_property $driver_cell ref_name]]
    }
    if {$index >= 0 && $index < [llength $hold_cells] - 1 && $setup_slack >= $cell_step_delay} {
      replace_cell $driver_cell [lindex $hold_cells [expr {$index + 1}]]
    } elseif {$index == [llength $hold_cells] - 1 && $setup_slack >= $new_cell_delay} {
      insert_buffer -load_pins [get_pins -of_objects $driver_cell -filter "direction==input"] \
        -buffer_cell [lindex $hold_cells 0] -buffer_name eco_hold -net_name eco_hold_net
    } elseif {$index < 0 && $setup_slack >= $new_cell_delay} {
      insert_buffer -load_pins $pin -buffer_cell [lindex $hold_cells 0] \
        -buffer_name eco_hold -net_name eco_hold_net
    } else {
      dict set skipped $name $slack
      continue
    }
    incr steps
  }
  puts "eco_route hold round $round: [dict size $misses] endpoints below $hold_margin ps, [dict size $treated] treated, $steps steps, worst [worst_slack min FF] ps at FF"
  if {$steps == 0} {
    break
  }
}
dict for {name slack} $skipped {
  puts "eco_route hold: $name left at [format %.1f $slack] ps, too little setup slack or a port"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells that kept their place and layout are locked, so that only new and
# resized cells move. A flavour swap keeps the layout.
proc footprint {master_name} {
  regsub {_75t_(SL|L|R)$} $master_name {} base
  return $base
}

# Lock unchanged cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[footprint [[$inst getMaster] getName]] eq [footprint [lindex [dict get $cells_before $name] 0]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_route: [llength $locked] cells locked"

# A buffer that the repair puts along a wire over a slice can have no free
# site within the default window (27 um), so a failed pass is followed by
# one with a window of 60 um.
if {[catch {detailed_placement} message]} {
  puts "eco_route: $message, again with a window of 60 um"
  detailed_placement -max_displacement {60 60}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
# Count new cells
set added   [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    dict incr added $master
    lappend changed $inst
    continue
  }
  lassign [dict get $cells_before $name] master_before location_before orient_before
  if {[footprint $master] ne [footprint $master_before] || [$inst getLocation] ne $location_before
      || [$inst getOrient] ne $orient_before} {
    lappend changed $inst
  }
}
set hold_count 0
set buffer_count 0
dict for {master count} $added {
  puts "eco_route: $count new $master"
  if {[string match HB* $master]} {
    incr hold_count $count
  } else {
    incr buffer_count $count
  }
}
puts "eco_route: $hold_count hold cells and $buffer_count buffers added"
puts "eco_route: [llength $changed] cells new, resized or moved"

# Every net on a new, resized or moved cell loses its wires, so that the
# detailed router connects its new pins and places.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_route: [dict size $rerouted] nets to route again"

# Supply pins of the new cells, ahead of the router
global_connect

# Estimate before routing
report_eco_figures estimate

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Only the nets that lost their wires are routed, around the wires of all
# the others. The incremental global route was not used: it builds its grid
# when it starts, before the edits, so the old wires of the changed nets
# still blocked it. Its guides were twice the nets' half-perimeter (38,673
# um for 19,692), and the routed nets behind the new slew buffers had up to
# twice their old capacitance, which left setup at -142 ps.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
set_nets_to_route [lmap net [dict values $rerouted] {$net getName}]
global_route -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router can stop at a pin with no access point (DRT-1231) on a net
# that the edits did not touch. That net's wires are destroyed as well and
# the route is run once more.
proc route_eco {} {
  global report_dir build
  detailed_route \
    -output_drc $report_dir/5_5_route_drc.rpt \
    -output_maze $build/logs/5_5_maze.log \
    -droute_end_iter 64 \
    -verbose 1
}
file mkdir $build/logs
if {[catch route_eco message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stopped {}
  foreach word [split $message " \t\n'\"()\[\],:"] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stopped [$net getName]
    }
  }
  if {[llength $stopped] == 0} {
    error "DRT-1231 names no net with wires: $message"
  }
  puts "eco_route: DRT-1231, wires of [join $stopped {, }] destroyed, route again"
  route_eco
}

# Route check
set markers [detailed_route_num_drvs]
puts "eco_route: detailed route violations: $markers"
if {$markers > 0} {
  save_stage $build/5_5_eco_route.failed.odb
  error "detailed route ends with $markers violations, see $report_dir/5_5_route_drc.rpt"
}
if {![design_is_routed]} {
  save_stage $build/5_5_eco_route.failed.odb
  error "the top has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
if {$filler_count > 0} {
  set fill_cells {}
  foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

save_stage $build/5_5_eco_route.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Extraction drops the router's patch wires from the database in memory, so
# it follows the save, as in the final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_5_eco_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_5_eco_route.spef
}
report_eco_figures after
report_stage_timing 5_5_eco_route
