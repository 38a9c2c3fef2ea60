# ----------------------------------------------------------------------------
# views.tcl
# One-corner Liberty of the routed top
# ----------------------------------------------------------------------------
# One corner per session: with two loaded, the fast view would carry the
# slow clock-to-output. The constraints leave out the input drivers, which
# write_timing_model would fold into every arc. The abstract is written by
# the final stage.
source flow/common/session.tcl
set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)

set corner $::env(VIEW_CORNER)
set ::env(SAC_VIEWS) 1
set ::env(SAC_MODE) func
set ::clock_tree_built 1

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty [macro_liberty fakeram_256x64]
read_liberty $::env(SLICE_LIB_$corner)
read_db $build/6_final.odb
# parasitics first, so that [at_mean_arrival] times the clock tree with its
# wires (6_final.tcl)
read_spef $build/6_final.spef
read_constraints constraints/sac_top.sdc
read_constraints constraints/sac_top_func.sdc

# The model holds the top's own insertion delay and nothing ahead of the
# clock pins.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sac_top_$corner -cell_name sac_top $build/sac_top_$corner.lib
