# ----------------------------------------------------------------------------
# 3_4_report.tcl
# Timing, area and scan figures of the placed slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl

open_stage $build_dir/3_place.odb $macros $sdc_file
estimate_parasitics -placement

start_report $build_dir/reports/3_place.txt
report_timing_sections
report_cell_sections

# ----------------------------------------------------------------------------
# Routability
# ----------------------------------------------------------------------------
# A trial global route, not saved, gives the overflow of the placement.
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
tee -variable route_log {global_route -allow_congestion -verbose}
section "Trial global route"
set handle [open $report a]
set start [string first "Final congestion report" $route_log]
foreach line [split [string range $route_log $start end] \n] {
  puts $handle $line
  if {[string match Total* $line]} {
    break
  }
}
close $handle

finish_report
