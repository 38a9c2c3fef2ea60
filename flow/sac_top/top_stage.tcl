# ----------------------------------------------------------------------------
# top_stage.tcl
# Opening a top stage with slice views and constraints
# ----------------------------------------------------------------------------
source flow/common/session.tcl
set_thread_count $::env(TOP_THREADS)

set build      $::env(TOP_BUILD)
set log_macro  fakeram_256x64
set signal_layers M2-M7
set clock_layers  M4-M7

# The slice's SS and FF views join the corners of the same names, and the
# functional constraints are read as a whole, so that every port budget
# counts from the mean clock arrival.
proc open_top_stage {odb} {
  global build log_macro dont_use_cells signal_layers clock_layers
  read_libraries [list $log_macro]
  read_liberty -corner SS $::env(SLICE_LIB_SS)
  read_liberty -corner FF $::env(SLICE_LIB_FF)
  read_db [file join $build $odb]
  set ::env(SAC_MODE) func
  read_constraints constraints/sac_top.sdc
  read_constraints constraints/sac_top_func.sdc
  set_parasitics
  set_dont_use $dont_use_cells
  set_global_routing_layer_adjustment $signal_layers 0.25
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# After the tree, the constraints are read with ::clock_tree_built set and
# the parasitics in place, so that the port budgets count from the mean
# propagated arrival. parasitics is placement, global_routing or none.
proc open_clocked_top_stage {odb parasitics} {
  global build log_macro dont_use_cells signal_layers clock_layers
  set ::clock_tree_built 1
  read_libraries [list $log_macro]
  read_liberty -corner SS $::env(SLICE_LIB_SS)
  read_liberty -corner FF $::env(SLICE_LIB_FF)
  read_db [file join $build $odb]
  set_parasitics
  set_global_routing_layer_adjustment $signal_layers 0.25
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  read_mode_constraints func
  set_dont_use $dont_use_cells
}

# The constraints of mode func or shift. Read over the other mode's, they
# replace its clocks, port delays and case analysis: shift's file sets
# nothing that func's leaves standing, and func's bounds on the scan ports
# and slice chains are maximum delays, which no hold check reads.
proc read_mode_constraints {mode} {
  set ::env(SAC_MODE) $mode
  read_constraints constraints/sac_top.sdc
  read_constraints constraints/sac_top_$mode.sdc
}

# Worst paths and totals, setup at SS and hold at FF, into one report file
proc report_stage_timing {name} {
  global build
  set file $build/reports/$name.timing.txt
  file mkdir $build/reports
  close [open $file w]
  foreach command {
    {report_tns -digits 1}
    {report_wns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_checks -path_delay max -scenes SS -group_path_count 5 -format end}
    {report_checks -path_delay max -scenes SS -fields {slew capacitance fanout} -digits 1}
    {report_checks -path_delay min -scenes FF -group_path_count 5 -format end}
  } {
    tee -file $file -append $command
  }
}
