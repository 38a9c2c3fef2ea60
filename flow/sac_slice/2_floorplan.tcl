# ----------------------------------------------------------------------------
# 2_floorplan.tcl
# Slice outline, scan flops, pins, macros, taps and grid
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

read_libraries $macros
read_physical $macros
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Area counts the scan flops, so it is taken after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width  [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

# Every port sits on the south edge at pin_min_tracks M5 tracks or more.
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]
set port_count [llength [$block getBTerms]]
set pin_span [expr {($port_count + 1) * $pin_min_tracks * $track_pitch}]
if {$die_width < $pin_span} {
  error [format "%d ports need %.3f um of edge, the die is %.3f um wide" $port_count $pin_span $die_width]
}

# The core must stay on the M5 pitch and on row pairs.
set width_step [expr {9 * $track_pitch}]
set height_step [expr {2 * $row_height}]
foreach {size step} [list $core_width $width_step $core_height $height_step] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error [format "core size %.3f um is off its %.3f um step" $size $step]
  }
}

puts [format "cell area     %9.1f um2" $cell_area]
puts [format "macro area    %9.1f um2" $macro_area]
puts [format "core          %7.3f x %7.3f um" $core_width $core_height]
puts [format "die           %7.3f x %7.3f um" $die_width $die_height]
puts [format "utilization   %9.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $tracks_tcl

# ----------------------------------------------------------------------------
# Pins, macros, taps and grid
# ----------------------------------------------------------------------------
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/macros.tcl

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

source [file dirname [info script]]/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Renamed last, since this session's timing network keeps the old names.
puts "ports renamed to bus bits: [plain_port_names]"
save_stage $build_dir/2_floorplan.odb
