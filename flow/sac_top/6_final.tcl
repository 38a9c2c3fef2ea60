# ----------------------------------------------------------------------------
# 6_final.tcl
# Fill, final database, netlist, DEF, SPEF, SDC and abstract
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_4_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of each flavour, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the M1
# wires beside them.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written before extraction, which drops the router's patches.
save_stage $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/6_final.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $build/sac_top.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the SS and FF files are the
# same extraction under the names the corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  file copy -force $build/6_final.spef $build/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints as timed
# ----------------------------------------------------------------------------
# The parasitics come first: [at_mean_arrival] picks its reference register
# when the constraints are read, and read before them it timed the clock
# tree without wires. On run 025d3 it then picked a register of a data
# group that lies 44 ps after the mean with them, and the flat check, which
# takes its reference from this file, read the top's inputs at -33.8 ps of
# setup.
set ::clock_tree_built 1
set ::env(SAC_MODE) func
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints constraints/sac_top.sdc
read_constraints constraints/sac_top_func.sdc
write_sdc -no_timestamp $build/6_final.sdc
report_stage_timing 6_final
