# ----------------------------------------------------------------------------
# 5_3_ports.tcl
# Plain bus-bit port names on the routed database
# ----------------------------------------------------------------------------
# A database from before the floorplan stage renamed its ports still holds
# escaped bus bits. The rename needs a session of its own, since a session's
# timing network keeps the names that it was read with.
source [file dirname [info script]]/config.tcl

read_libraries $macros
read_db $build_dir/5_2_route.odb
puts "ports renamed to bus bits: [plain_port_names]"
save_stage $build_dir/5_3_ports.odb
