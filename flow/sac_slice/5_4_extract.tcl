# ----------------------------------------------------------------------------
# 5_4_extract.tcl
# Parasitics of the routed slice for the ECO
# ----------------------------------------------------------------------------
# A session of its own, because extraction drops the router's patch wires
# from the database in memory, which must not be saved afterwards.
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/m7_cover.tcl

read_libraries $macros
read_db $build_dir/5_3_ports.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_4_eco.spef

# The near pair lies under the top's M7 (Specification, section 8.4), so
# setup is mended with the slice extracted again under that cover. The
# second extraction misses the patch wires that the first dropped, a few
# fF in the whole slice. The top takes 64% of the M7 tracks there
# (Specification, section 7.3).
set m7_cover_density 0.64
lassign [draw_m7_cover $m7_cover_density] filled tracks
puts [format "cover: %d of %d M7 tracks" $filled $tracks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_4_eco_cover.spef
