# ----------------------------------------------------------------------------
# 5_2_images.tcl
# Placement and congestion pictures of the top
# ----------------------------------------------------------------------------
# Run with openroad -gui, off screen.
set build build/sac_top
set width 760

# ----------------------------------------------------------------------------
# Placed top
# ----------------------------------------------------------------------------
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
gui::set_display_controls "Heat Maps/Placement Density" visible false

# ----------------------------------------------------------------------------
# Global route congestion
# ----------------------------------------------------------------------------
# A route that left overflow is saved under its own name, and drawn from there.
ord::close_db
if {[file exists $build/5_1_global_route.odb]} {
  read_db $build/5_1_global_route.odb
} else {
  read_db $build/5_1_global_route.congested.odb
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width $width $build/reports/5_1_congestion.png

exit
