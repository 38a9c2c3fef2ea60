# ----------------------------------------------------------------------------
# 2_floorplan.tcl
# Top outline, slices, log macros and pins
# ----------------------------------------------------------------------------
source flow/common/session.tcl
set_thread_count $::env(TOP_THREADS)
source flow/common/scan.tcl

set build $::env(TOP_BUILD)
set log_macro fakeram_256x64

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_physical [list $log_macro]
read_lef $::env(SLICE_LEF)
read_verilog $build/1_synth.v
link_design sac_top

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Bus bits are plain (obs0_data[5]) in a netlist with bus ports, and keep
# escaped brackets where the ports were split.
proc port_name {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[[ord::get_db_block] findBTerm $escaped] ne "NULL"} {
    return $escaped
  }
  return $name
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Swapped first, so that the strip is sized for the scan flops.
puts "scan: [swap_scan_flops scan_en] flops swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is the one frozen at RTL freeze (Specification, section 7.2).
# The slices' two columns and the channel must fit its core, and the strip
# below them must still hold the log macros and the top's own cells at the
# strip utilization.
set die_width         279.882
set die_height        199.800
set channel           12.0
set edge              2.16
set macro_halo        1.08
set strip_utilization 0.35

set slice_master [$db findMaster sac_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

set ram_master [$db findMaster $log_macro]
set ram_width  [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set core_width  [snap_down [expr {$die_width - 2 * $edge}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $edge}] $row_height]
if {abs($core_width + 2 * $edge - $die_width) > 1e-6 || abs($core_height + 2 * $edge - $die_height) > 1e-6} {
  error "the frozen outline $die_width x $die_height um is off the site and row grid"
}
if {$core_width < 2 * $slice_width + $channel} {
  error [format "two slices of %.3f um and the channel need %.3f um, the core is %.3f um wide" \
    $slice_width [expr {2 * $slice_width + $channel}] $core_width]
}

set strip_needed [expr {max($ram_height + 2 * $macro_halo, $cell_area / $strip_utilization / $core_width)}]
set strip_height [expr {$core_height - 2 * $slice_height - $channel}]
if {$strip_height < $strip_needed} {
  error [format "the strip is %.3f um high, %.3f um are needed" $strip_height $strip_needed]
}

puts [format "outline: die %.3f x %.3f um (ratio %.4f), slice %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height]
puts [format "outline: strip %.3f um high, %.3f um needed for %.0f um2 of cells" \
  $strip_height $strip_needed $cell_area]

initialize_floorplan \
  -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
source $tracks_tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Ports 0 and 1 take the near row, 2 and 3 the far row, west then east. The
# far row is R0 and the near row MX, so every port edge faces the middle
# channel with the west-to-east pin order kept.
set far_y  [expr {$core_y1 - $slice_height}]
set near_y [expr {$far_y - $channel - $slice_height}]
set west_x $core_x0
set east_x [snap_down [expr {$core_x0 + $slice_width + $channel}] 0.048]

set slice_sites [dict create \
  0 [list $west_x $near_y MX] \
  1 [list $east_x $near_y MX] \
  2 [list $west_x $far_y  R0] \
  3 [list $east_x $far_y  R0]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sac_slice"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "[$inst getName] pin [[$iterm getMTerm] getName] is not connected: do the slice views name bus bits?"
      }
    }
    regexp {(\d+)$} [$inst getName] -> port
    lassign [dict get $slice_sites $port] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    dict set slices $port $inst
  }
}

# Placement snaps each slice so that its M5 pins lie on the top's tracks.
# The channels must stay within their limit after the snap.
set box0 [[dict get $slices 0] getBBox]
set box1 [[dict get $slices 1] getBBox]
set box2 [[dict get $slices 2] getBBox]
set vertical_channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
set middle_channel   [um [expr {[$box2 yMin] - [$box0 yMax]}]]
puts [format "slices: vertical channel %.3f um, middle channel %.3f um" $vertical_channel $middle_channel]
if {$vertical_channel > $channel + 1e-6 || $middle_channel > $channel + 1e-6} {
  error "a channel between slices is wider than $channel um"
}
set strip_top [um [$box0 yMin]]

# ----------------------------------------------------------------------------
# Log macros
# ----------------------------------------------------------------------------
# The pair sits at the west end of the strip, flush with the core's corner,
# with its pin edges facing a shared channel: the low half mirrored (MY) so
# that its pins face east, the high half in R0 with its pins facing west.
set pair_channel 10.0

set ram_low  [$block findInst u_log.u_ram_low.u_macro]
set ram_high [$block findInst u_log.u_ram_high.u_macro]
place_macro -macro_name [$ram_low getName] -location [list $core_x0 $core_y0] -orientation MY
set low_box [$ram_low getBBox]
place_macro -macro_name [$ram_high getName] \
  -location [list [expr {[um [$low_box xMax]] + $pair_channel}] $core_y0] -orientation R0

# The rows in the pair's channel are fed only from the one M5 strap pair
# that falls in it, 2.4 um inside its east edge. Cells at its west edge
# read 32 mV of drop on 0.018 um rails in run 019d, so the west part of the
# channel is kept free of cells to the same distance from that pair.
set rail_reach 2.7
set high_box [$ram_high getBBox]
set channel_x0 [expr {[um [$low_box xMax]] + $macro_halo}]
set channel_x1 [expr {[um [$high_box xMin]] - $macro_halo}]
set strap_x [expr {$core_x0 + 1.5 + 10.8 * ceil(($channel_x0 - $core_x0 - 1.5) / 10.8)}]
if {$strap_x > $channel_x1} {
  error "no M5 strap pair in the log macros' channel"
}
set channel_cut [expr {$strap_x - $rail_reach}]
set channel_top [expr {[um [$high_box yMax]] + $macro_halo}]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in the log macros' channel start at the cut. A placement blockage
# would do the same, but the placer counts one in every region.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] > $channel_top || [um [$box xMin]] >= $channel_cut ||
      [um [$box xMax]] <= $channel_cut || [um [$box xMin]] < $channel_x0 - $macro_halo} {
    continue
  }
  set x0 [expr {[$box xMin] + $site_width * int(ceil(double([dbu $channel_cut] - [$box xMin]) / $site_width))}]
  set sites [expr {([$box xMax] - $x0) / $site_width}]
  lassign [list [$row getName] [$row getSite] [$box yMin] [$row getOrient]] name site y orient
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width
}
puts [format "log macros' channel: rows from %.2f um, M5 pair at %.2f um" $channel_cut $strap_x]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# South edge pins
# ----------------------------------------------------------------------------
# The frozen fabric order, west to east: data byte b of ports 0 to 3 for
# b = 0 to 63, then each port's control group, then trigger. The pitch is the
# widest whole number of M5 tracks, two at least, that fits the core width.
set south_pins {}
for {set byte 0} {$byte < 64} {incr byte} {
  for {set port 0} {$port < 4} {incr port} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend south_pins "obs${port}_data\[[expr {8 * $byte + $bit}]\]"
    }
  }
}
for {set port 0} {$port < 4} {incr port} {
  lappend south_pins obs${port}_valid obs${port}_kind
  foreach {field width} {agent 4 line 3 field 4} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend south_pins "obs${port}_${field}\[$bit\]"
    }
  }
  lappend south_pins obs${port}_ready
}
lappend south_pins trigger

set m5_pitch 0.048
set m5_offset 0.012
set south_count [llength $south_pins]
set south_tracks [expr {max(2, int($core_width / ($south_count * $m5_pitch)))}]
set south_pitch [expr {$south_tracks * $m5_pitch}]
set south_start [expr {$die_width / 2 - ($south_count - 1) * $south_pitch / 2}]
set south_start [expr {[snap_down [expr {$south_start - $m5_offset}] $m5_pitch] + $m5_offset}]
puts [format "pins: %d on the south edge at %d M5 tracks (%.3f um), from x %.3f to %.3f" \
  $south_count $south_tracks $south_pitch $south_start [expr {$south_start + ($south_count - 1) * $south_pitch}]]

set index 0
foreach name $south_pins {
  set name [port_name $name]
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -force_to_die_boundary \
    -location [list [expr {$south_start + $index * $south_pitch}] 0]
  incr index
}

# ----------------------------------------------------------------------------
# West and east edge pins
# ----------------------------------------------------------------------------
# Both edges use M6, which passes over the log macros. APB and the resets sit
# beside the strip, clk at the height of the middle channel. Scan pins sit
# beside the flops of their chains: the top's chains by the strip, slices
# 0 and 1 by the near row, 2 and 3 by the far row.
set side_pitch 0.384

proc place_column {names x y_centre} {
  global side_pitch
  set y [expr {$y_centre - ([llength $names] - 1) * $side_pitch / 2}]
  foreach name $names {
    set name [port_name $name]
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer M6 -pin_size {0.192 0.032} -force_to_die_boundary \
      -location [list $x $y]
    set y [expr {$y + $side_pitch}]
  }
}

proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set apb_pins [concat apb_pready apb_pslverr [bus apb_prdata 32] [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_pstrb 4] [bus apb_pprot 3] apb_psel apb_penable apb_pwrite \
  pclk presetn rst_n]
place_column $apb_pins 0 [expr {($core_y0 + $strip_top) / 2}]
place_column clk 0 [expr {$strip_top + $slice_height + $channel / 2}]

proc chain_pins {first count} {
  set names {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

place_column [chain_pins 32 11] $die_width [expr {($core_y0 + $strip_top) / 2}]
place_column [chain_pins 0 16]  $die_width [expr {$strip_top + $slice_height / 2}]
place_column scan_en            $die_width [expr {$strip_top + $slice_height + $channel / 2}]
place_column [chain_pins 16 16] $die_width [expr {$far_y + $slice_height / 2}]

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------
# The flag queues and the log writer take a band across the strip at the
# die's centre line, where the port nets cross from one half to the other.
# The trigger register is held beside its pin.
proc guide {name x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  if {![llength $insts]} {
    error "guide $name holds no instance"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "guide: %s holds %d instances, %.0f um2 in %.0f um2" $name [llength $insts] \
    [cell_area $insts] [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc named {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

# Synthesis leaves the writer's selection logic without module names. Left
# out of the band, its 1,600 gates gathered at both edges of the band, where
# the strip's crossing nets overflowed (run 005). An unnamed gate joins the
# band when half the signal nets on it or more also reach a member, taken
# in three rounds out from the named cells.
proc writer_cells {} {
  set members {}
  foreach inst [named u_writer.*] {
    dict set members $inst 1
  }
  for {set round 0} {$round < 3} {incr round} {
    set joined {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $members $inst] || ![regexp {^_\d+_$} [$inst getName]]} {
        continue
      }
      set nets 0
      set reached 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        incr nets
        foreach other [$net getITerms] {
          if {[dict exists $members [$other getInst]]} {
            incr reached
            break
          }
        }
      }
      if {$nets > 0 && 2 * $reached >= $nets} {
        lappend joined $inst
      }
    }
    foreach inst $joined {
      dict set members $inst 1
    }
  }
  return [dict keys $members]
}

# The band is filled to a seventh, which spreads the writer's pins across
# the crossing nets, and it stops below the 24 rows of slice boundary
# registers, so that the mouth of the vertical channel is left to the nets
# that climb it (run 005).
set writer [writer_cells]
set band_top    [expr {$strip_top - $macro_halo - 24 * $row_height}]
set band_height [expr {$band_top - $core_y0}]
#
# Cells pile up against the band's edges from both sides. Its west edge fell
# 1.7 um from an M5 strap pair of the core grid (x = 100.8 um), whose via
# stacks stood in that pile, and detailed routes ended on markers there in
# runs 008c, 013, 020 and 021. So both edges now fall midway between two
# pairs, which stand every 10.8 um from 1.5 um inside the core.
set strap_pitch 10.8
set band_width  [expr {$strap_pitch * ceil([cell_area $writer] / 0.15 / $band_height / $strap_pitch)}]
set mid_pair    [expr {$core_x0 + 1.5 + $strap_pitch / 2}]
set band_x0     [expr {$mid_pair + $strap_pitch * round(($die_width / 2 - $band_width / 2 - $mid_pair) / $strap_pitch)}]
guide writer_band $band_x0 $core_y0 [expr {$band_x0 + $band_width}] $band_top $writer

set trigger_pin [[$block findBTerm trigger] getBBox]
set trigger_x [um [$trigger_pin xMin]]
guide trigger_spot [expr {$trigger_x - 3.0}] $core_y0 [expr {$trigger_x + 3.0}] [expr {$core_y0 + 3.0}] \
  [named u_trigger.*]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}
report_design_area

save_stage $build/2_floorplan.odb
