# ----------------------------------------------------------------------------
# 5_4_extract.tcl
# Parasitics of the routed top for the ECO
# ----------------------------------------------------------------------------
# A session of its own, because extraction drops the router's patch wires
# from the database in memory, which must not be saved afterwards. It
# serves the buffer ECO (5_3_buffer.tcl) and the flavour ECO (5_4_eco.tcl):
# EXTRACT_INPUT names the database and EXTRACT_SPEF the parasitics file.
source flow/sac_top/top_stage.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/$::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_SPEF)
