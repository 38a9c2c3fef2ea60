# ----------------------------------------------------------------------------
# image.tcl
# Picture of the placed slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

read_db $build_dir/3_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

save_image -width 900 $build_dir/${design}_place.png
