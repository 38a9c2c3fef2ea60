# ----------------------------------------------------------------------------
# 5_3_buffer.tcl
# Buffers on the routed top's long nets that no flavour swap brings under
# the slew limit, and a new route of the nets that they touch
# ----------------------------------------------------------------------------
# Run 025d3 ended with 11 pins over the 320 ps slew limit at SS in sign-off
# (12 in the flow's extraction), on five nets from a port data register's
# SDFHx1 in the strip, across a near slice on M7, to an inverter beside a
# far slice. Their drivers had the SL flavour already, and the global route
# does not single such nets out (runs/025-top-port-rows.rst, section 2).
# On the routed top, with the extraction of 5_4_extract.tcl, each net with
# a pin over the limit less a margin is tried with its driver in SL. Where
# a pin stays over, a buffer goes beside the driver and drives all the
# net's loads, the nets touched lose their wires and are routed again,
# globally and then in detail. The flavour ECO (5_4_eco.tcl) then works on
# the new route as on any other.
source flow/sac_top/top_stage.tcl
source flow/sac_top/reroute.tcl
source flow/sac_top/slew_repair.tcl
source flow/common/eco.tcl

# The margin covers the new route of the buffered nets' neighbours and the
# gap between the flow's extraction and sign-off's (12 pins over against
# 11 on run 025d3, the worst 345.42 ps in both).
set slew_limit   320.0
set slew_margin  20.0
set buffer_cell  BUFx4_ASAP7_75t_SL
set route_iters  12

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_3_ports.odb
set block [ord::get_db_block]
set report_dir $build/reports
file mkdir $report_dir
set_parasitics
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_buffer.spef
}
read_mode_constraints func

# ----------------------------------------------------------------------------
# Nets that a flavour swap leaves over the limit
# ----------------------------------------------------------------------------
set threshold [expr {$slew_limit - $slew_margin}]
set drivers [slew_drivers [slew_violators $threshold $report_dir/5_3_buffer.slew_before.txt]]
puts "buffer: [dict size $drivers] nets with a pin over $threshold ps at SS"

# The worst slew on a net's pins at SS
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A driver as strong as the buffer gains nothing from one beside it: such
# a net is left to the flavour ECO (a BUFx24 to 30 um of scan enable loads,
# 321.6 ps in R and 319.2 ps in SL, on run 025d3).
set strength [slew_drive $buffer_cell]
set buffered {}
dict for {name pin} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set net [get_nets -of_objects $pin]
  set before [net_worst_slew $net]
  if {[slew_drive [$master getName]] >= $strength} {
    puts [format "buffer: %-60s %-28s %6.1f ps, as strong as the buffer: left" \
      [get_full_name $net] [$master getName] $before]
    continue
  }
  set flavour [eco_flavour [$master getName]]
  set trial $before
  if {$flavour ni {"" SL}} {
    $inst swapMaster [eco_with_flavour [$master getName] SL]
    set trial [net_worst_slew $net]
    $inst swapMaster $master
  }
  set span [net_span [sta::sta_to_db_net $net]]
  set verdict [expr {$trial > $threshold ? "buffer" : "swap"}]
  puts [format "buffer: %-60s %-28s span %6.1f um, %6.1f ps, %6.1f ps in SL: %s" \
    [get_full_name $net] [$master getName] $span $before $trial $verdict]
  if {$verdict eq "buffer"} {
    lappend buffered $name
  }
}

# ----------------------------------------------------------------------------
# Buffers and their placement
# ----------------------------------------------------------------------------
# The incremental global route follows the nets that change from here on.
# It routes on the layers and adjustments of 5_1_global_route.tcl, with
# the slices' own abstract.
set_routing_layers -signal M2-M8 -clock $clock_layers
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0

if {[llength $buffered] == 0} {
  puts "buffer: no net needs a buffer"
  save_stage $build/5_3_buffer.odb
  exit
}

global_route -start_incremental

# Each buffer stands at its driver's centre, and drives every load of the
# net: the driver then sees the buffer's pin alone.
if {[llength [get_lib_cells -quiet */$buffer_cell]] == 0} {
  error "no library cell $buffer_cell"
}
set count 0
foreach name $buffered {
  set inst [$block findInst $name]
  set pin [dict get $drivers $name]
  set net [get_nets -of_objects $pin]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net $net -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name slew_eco_buffer_$count -net_name slew_eco_net_$count
  incr count
}
puts "buffer: $count ${buffer_cell}s inserted"

# insert_buffer appends a number to the names given, and puts the buffer
# on the driver's side: the new net runs from the driver to the buffer,
# and the old net, with its wires, from the buffer to the loads.
set buffers {}
set touched {}
foreach inst [$block getInsts] {
  if {[string match slew_eco_buffer_* [$inst getName]]} {
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
if {[llength $buffers] != $count} {
  error "[llength $buffers] buffers found for $count inserted"
}

# Only the new cells move: every other cell is locked around the
# legalisation and then given its old status again.
set status [dict create]
foreach inst [$block getInsts] {
  if {[string match slew_eco_buffer_* [$inst getName]]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
# The rows below the slices are full beside most port data registers, so
# a buffer can land some way off (up to 24 um in a trial on run 025d3).
foreach inst $buffers {
  lassign [$inst getLocation] x y
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] dx dy
  puts [format "buffer: %s at (%.3f, %.3f), %.1f um from its driver %s" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] [$driver getName]]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
foreach net $touched {
  destroy_net_wires $net
}
global_route -end_incremental -congestion_report_file $report_dir/5_3_buffer_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
route_round 1 $route_iters $report_dir/5_3_buffer_drc.rpt $build/logs/5_3_buffer_maze.log
set markers [detailed_route_num_drvs]
puts "buffer: detailed route violations: $markers"
if {$markers > 0} {
  save_stage $build/5_3_buffer.failed.odb
  error "the buffer ECO's route ends with $markers violations, see $report_dir/5_3_buffer_drc.rpt"
}
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
save_stage $build/5_3_buffer.odb
