# ----------------------------------------------------------------------------
# report.tcl
# Sections of the slice stage reports
# ----------------------------------------------------------------------------
# The report is written under a temporary name and renamed by finish_report,
# so that a failed stage leaves no report.
proc start_report {path} {
  global report report_path
  set report_path $path
  set report $path.partial
  file mkdir [file dirname $path]
  file delete $report
}

proc finish_report {} {
  global report report_path
  file rename -force $report $report_path
}

proc section {title} {
  global report
  set handle [open $report a]
  puts $handle "\n[string repeat = 78]\n$title\n[string repeat = 78]"
  close $handle
}

proc record {command} {
  global report
  tee -file $report -append [list uplevel #0 $command]
}

proc note {text} {
  global report
  set handle [open $report a]
  puts $handle $text
  close $handle
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc report_timing_sections {} {
  section "Setup at SS, hold at FF"
  record {report_worst_slack -max}
  record {report_tns -max}
  record {report_worst_slack -min}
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
    regsub {\[.*} [lindex [split $start .] 0] {} start
    regsub {\[.*} [lindex [split $end .] 0] {} end
    set key [format "%-28s %-28s" $start $end]
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  note [format "%-28s %-28s %8s %10s" start end endpoints "worst ps"]
  dict for {key value} $groups {
    note [format "%s %8d %10.1f" $key {*}$value]
  }

  section "Electrical rules"
  record {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------
# Macros, taps and fill are left out of the cell count.
proc report_cell_sections {} {
  section "Area and cells"
  record {report_design_area}

  set counts {cells 0 flops 0 gates 0 buffers 0 L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    dict incr counts cells
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts gates
    }
    if {[string match BUF* $name]} {
      dict incr counts buffers
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr counts $flavour
  }
  dict with counts {
    note [format "cells %d, scan flops %d, clock gates %d, buffers %d" $cells $flops $gates $buffers]
    note [format "LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" $L $R $SL [expr {100.0 * $SL / $cells}]]
  }

  set open_inputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
  note "scan inputs left open: $open_inputs"
}
