# ----------------------------------------------------------------------------
# 3_4_report.tcl
# Timing, area and scan figures of the placed slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

open_stage $build_dir/3_place.odb $macros $sdc_file
estimate_parasitics -placement
set block [ord::get_db_block]

set report_dir $build_dir/reports
file mkdir $report_dir
set report $report_dir/3_place.txt.partial
file delete $report

proc section {title} {
  global report
  set handle [open $report a]
  puts $handle "\n[string repeat = 78]\n$title\n[string repeat = 78]"
  close $handle
}

proc record {command} {
  global report
  tee -file $report -append $command
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
section "Setup at SS, hold at FF"
record {report_worst_slack -max}
record {report_tns -max}
record {report_checks -path_delay min -scenes FF -format end -digits 1}

section "Worst setup paths at SS"
record {report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}

section "Worst setup endpoints at SS"
record {report_checks -path_delay max -scenes SS -group_path_count 40 -endpoint_path_count 1 -format end -digits 1}

# Failing endpoints by the hierarchy of their start and end, which shows
# which pipeline stage the time goes in.
section "Failing setup endpoints by start and end"
set groups {}
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key [format "%-28s %-28s" [lindex [split $start .] 0] [lindex [split $end .] 0]]
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
set handle [open $report a]
puts $handle [format "%-28s %-28s %8s %10s" start end endpoints "worst ps"]
dict for {key value} $groups {
  puts $handle [format "%s %8d %10.1f" $key {*}$value]
}
close $handle

section "Electrical rules"
record {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
section "Area and cells"
record {report_design_area}

set counts {cells 0 flops 0 gates 0 L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr counts $flavour
}
set handle [open $report a]
dict with counts {
  puts $handle [format "cells %d, scan flops %d, clock gates %d" $cells $flops $gates]
  puts $handle [format "LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $L $R $SL [expr {100.0 * $SL / $cells}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
puts $handle "scan inputs left open: $open_inputs"
close $handle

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

file rename -force $report $report_dir/3_place.txt
