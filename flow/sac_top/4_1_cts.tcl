# ----------------------------------------------------------------------------
# 4_1_cts.tcl
# Top clock tree balanced against the slices' insertion
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl
source flow/sac_top/clock_report.tcl

open_top_stage 3_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set clock_net [$block findNet clk]

set root_buffer  BUFx12_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
set macro_buffer BUFx8_ASAP7_75t_L

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# A clock buffer at a point, from one net to a new net of its own
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# The root sits on the die's centre line in the middle channel, level with
# the clk pin on the west edge.
set die [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set near_box [[$block findInst u_slice0] getBBox]
set far_box  [[$block findInst u_slice2] getBBox]
set channel_y [um [expr {([$near_box yMax] + [$far_box yMin]) / 2}]]
set strip_top [um [$near_box yMin]]

# ----------------------------------------------------------------------------
# Slices off the register tree
# ----------------------------------------------------------------------------
# Left on clk, the slices would go onto the tree builder's macro tree. They
# are taken off, and later driven from the root through one buffer for each
# column, so that their pins are clocked a slice insertion ahead of the
# strip's registers.
set slice_pins {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set iterm [[$block findInst $name] findITerm clk]
  $iterm disconnect
  dict set slice_pins $name $iterm
}

# ----------------------------------------------------------------------------
# Log macro clock buffers
# ----------------------------------------------------------------------------
# Each log macro gets a buffer at its clock pin, which the tree builder takes
# as it takes a clock gate. Its input is a leaf of the register tree, so the
# macro is balanced against the flops.
foreach name {u_log.u_ram_low.u_macro u_log.u_ram_high.u_macro} {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set index [expr {[string match *low* $name] ? "log_low" : "log_high"}]
  set net [clock_buffer $index $macro_buffer $clock_net [um [$box xMin]] [um [$box yMin]]]
  $pin connect $net
}

# ----------------------------------------------------------------------------
# Root, slice branch and strip root
# ----------------------------------------------------------------------------
# The strip's registers hang below a buffer at the top of the vertical
# channel. Delay stages between the root and that buffer are added after
# the tree is built.
set sinks [$clock_net getITerms]
set root_net [clock_buffer top_root $root_buffer $clock_net $centre_x $channel_y]
set strip_net [clock_buffer strip $root_buffer $root_net $centre_x [expr {$strip_top - 3.0}]]
foreach iterm $sinks {
  $iterm connect $strip_net
}

foreach {column first second} {west u_slice0 u_slice2 east u_slice1 u_slice3} {
  set pin_x [um [lindex [[dict get $slice_pins $first] getAvgXY] 1]]
  set net [clock_buffer slice_$column $root_buffer $root_net $pin_x $channel_y]
  [dict get $slice_pins $first] connect $net
  [dict get $slice_pins $second] connect $net
}
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
repair_clock_inverters

clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

detailed_placement

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# A register far from its leaf buffer sees the slew of the whole leaf wire:
# the trigger register, held at its pin on the south edge, had 99.9 ps at
# TT against sign-off's 60 (run 005g), at the end of a leaf with eight sinks
# and 41 fF. Each register more than far_sink_um from its clock driver gets
# a buffer of its own beside it. The tree's own buffers are left as built,
# which keeps its balance.
set far_sink_um 25.0
set far_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok sx sy
    set distance [um [expr {abs($sx - $dx) + abs($sy - $dy)}]]
    if {$distance <= $far_sink_um} {
      continue
    }
    set sink [$iterm getInst]
    puts [format "far sink: %s at %.1f um from %s" [$sink getName] $distance [[$driver getInst] getName]]
    set box [$sink getBBox]
    set local [clock_buffer far_[incr far_sinks] $delay_buffer $net [um [$box xMin]] [um [$box yMin]]]
    $iterm connect $local
  }
}
puts "far sinks: $far_sinks clock sinks given a buffer of their own"
detailed_placement

# ----------------------------------------------------------------------------
# Balance against the slices
# ----------------------------------------------------------------------------
# The slice port registers are clocked at the slice pin plus the slice's own
# insertion, which its Liberty gives as the clock tree path. Delay stages go
# ahead of the strip buffer when the strip is early, or ahead of both column
# buffers when the slices are, until the two sides are within half a stage
# of the target. A stage is taken as 20 ps at SS, and every round measures
# again.
#
# The target puts the slices 70 ps after the top's registers on these
# estimates. Run 014 was balanced to -5.9 ps here, and its routed top read
# -22.9 ps by this measure and, flat across the hierarchy with every level
# extracted, the slices' port registers 80 ps before the top's (late means
# 529.8 and 609.9 ps at SS), with no overlap between the two sides and a
# spread of 152.1 ps against the 100 ps allowed. Three effects add up: the
# placement estimate reads the slice clock pins 29.5 ps later against the
# top's port registers than the extraction does (the long column trunks,
# run 014 measured both ways on its routed database), the slice's port
# registers average 284.2 ps of insertion where its Liberty gives the mean
# over all registers (298.0 ps), and the late arrivals that the flat check
# reads grow with depth. Centred, the two sides' spread is the top side's
# own, about 86 ps.
set balance_target_ps 70.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc add_delay {buffer count dx dy} {
  global delay_buffer round
  set pin [$buffer findITerm A]
  set input [$pin getNet]
  set box [$buffer getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {[um [$box xMin]] + ($index + 1) * $dx}]
    set y [expr {[um [$box yMin]] + ($index + 1) * $dy}]
    set name [string map {clkbuf_ {}} [$buffer getName]]
    set input [clock_buffer delay_${name}_${round}_$index $delay_buffer $input $x $y]
  }
  $pin connect $input
}

set stage_ps 20.0
set insertion [slice_insertion $::env(SLICE_LIB_SS)]
for {set round 0} {$round < 4} {incr round} {
  lassign [hierarchy_offset SS $insertion] offset top_mean slice_mean
  puts [format "balance: top registers %.1f ps, slice port registers %.1f ps, offset %.1f ps" \
    $top_mean $slice_mean $offset]
  set stages [expr {int(round(($offset - $balance_target_ps) / $stage_ps))}]
  if {$stages == 0} {
    break
  }
  if {$stages > 0} {
    add_delay [$block findInst clkbuf_strip] $stages 0.0 2.0
  } else {
    add_delay [$block findInst clkbuf_slice_west] [expr {-$stages}] 2.0 0.0
    add_delay [$block findInst clkbuf_slice_east] [expr {-$stages}] 2.0 0.0
  }
  detailed_placement
  estimate_parasitics -placement
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_hierarchy_clocks

save_stage $build/4_1_cts.odb
