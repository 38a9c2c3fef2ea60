# ----------------------------------------------------------------------------
# 5_2_images.tcl
# Placement and congestion pictures of the top
# ----------------------------------------------------------------------------
# Run with openroad -gui, off screen, once for each picture: the GUI holds
# one database a session. IMAGE is place or congestion.
set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)
set width 760

# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------
if {$::env(IMAGE) eq "place"} {
  read_db $build/3_place.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# At this width single cells are not drawn, so the top's cells show as their
# placement density around the slices and log macros.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -width $width $build/reports/3_place.png
exit
}

# ----------------------------------------------------------------------------
# Global route congestion
# ----------------------------------------------------------------------------
# A route that left overflow is saved under its own name, and drawn from there.
if {[file exists $build/5_1_global_route.odb]} {
  read_db $build/5_1_global_route.odb
} else {
  read_db $build/5_1_global_route.congested.odb
}
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# M7 alone, since only M7 crosses the slices, in bins of eight gcells.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer M7
gui::set_heatmap Routing GridX 4.56
gui::set_heatmap Routing GridY 4.56
gui::set_heatmap Routing ShowLegend 1
# The heat map has a colour a gcell, so it is drawn smaller to stay small.
save_image -area $area -width 360 $build/reports/5_1_congestion.png

exit
