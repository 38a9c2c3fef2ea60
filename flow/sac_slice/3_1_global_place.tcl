# ----------------------------------------------------------------------------
# 3_1_global_place.tcl
# Port buffers, timing-driven global placement, scan chains
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

open_stage $build_dir/2_floorplan.odb $macros $sdc_file
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched after placement, so that the chains follow the flops' places and
# never pull on them.
set lengths [stitch_scan_chains [scan_flops clk] 0 $scan_chains $scan_length]
puts "scan chains: $lengths"
global_connect

save_stage $build_dir/3_1_global_place.odb
