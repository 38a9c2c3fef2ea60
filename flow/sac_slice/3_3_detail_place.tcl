# ----------------------------------------------------------------------------
# 3_3_detail_place.tcl
# Legal placement of the repaired slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

open_stage $build_dir/3_2_repair_design.odb $macros $sdc_file

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $build_dir/3_place.odb
