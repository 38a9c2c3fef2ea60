# ----------------------------------------------------------------------------
# 5_3_ports.tcl
# Plain bus-bit port names on the routed top
# ----------------------------------------------------------------------------
# The rename needs a session of its own, since a session's timing network
# keeps the names that it was read with.
source flow/sac_top/top_stage.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_2_mended.odb
puts "ports renamed to bus bits: [plain_port_names]"
save_stage $build/5_3_ports.odb
