# ----------------------------------------------------------------------------
# 6_report.tcl
# Timing, clock, area and route figures of the hand-off slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
read_libraries $macros
read_db $build_dir/6_final.odb
read_constraints $sdc_file
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

start_report $build_dir/reports/final.txt
note "Parasitics extracted from the routed slice, clocks propagated."
report_timing_sections

section "Clock tree"
record {report_clock_skew -setup -scenes SS -digits 1}
record {report_clock_skew -hold -scenes FF -digits 1}
record {report_clock_min_period}
record report_register_clocks

report_cell_sections

section "Wire length"
record {report_wire_length -summary}

finish_report
