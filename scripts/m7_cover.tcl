# ----------------------------------------------------------------------------
# m7_cover.tcl
# Slice setup slack under the top's M7 wires
# ----------------------------------------------------------------------------
# Run with: CHECK_DB=6_final.odb CHECK_SDC=sac_slice.sdc CHECK_SPEF=out.spef
# [CHECK_DENSITY=0.64 | CHECK_WIRES=wires.txt] openroad -no_init -exit
# scripts/m7_cover.tcl
#
# The near slices lie under the slice nets that the top routes on M7. The
# slice is extracted with M7 wires drawn over its whole area at the planned
# track density, or with the top's routed M7 over one instance
# (scripts/m7_over_slice.py), tied to VSS so that the extractor counts them
# as ground, and setup at SS is timed with those parasitics. Hold is not
# judged here, since the cover only adds load.
source [file dirname [info script]]/../flow/common/session.tcl
source [file dirname [info script]]/../flow/common/m7_cover.tcl

set check_name m7_cover
set macros     {fakeregfile_128x64}
set rcx_rules  $platform_dir/rcx_patterns.rules

proc fail {message} {
  puts "FAIL  $::check_name  $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

set database [setting CHECK_DB]
set sdc      [setting CHECK_SDC]
set spef     [setting CHECK_SPEF]
set density  [setting CHECK_DENSITY 0.64]
set wires    ""
if {[info exists ::env(CHECK_WIRES)] && $::env(CHECK_WIRES) ne ""} {
  set wires $::env(CHECK_WIRES)
  if {![file exists $wires]} {
    fail "no file $wires"
  }
}
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$density <= 0.0 || $density > 1.0} {
  fail "density $density lies outside 0 to 1"
}

# ============================================================================
# Cover
# ============================================================================
read_libraries $macros
read_db $database
if {$wires ne ""} {
  if {[catch {draw_m7_rectangles $wires} count]} {
    fail $count
  }
  if {$count == 0} {
    fail "no M7 wire in $wires"
  }
  set cover_name "the top's routed M7 ($count wires from $wires)"
  puts "cover: $cover_name"
} else {
  if {[catch {draw_m7_cover $density} result]} {
    fail $result
  }
  lassign $result filled tracks
  if {$filled == 0} {
    fail "no M7 track was filled"
  }
  set cover_name [format "an M7 cover of %.0f%%" [expr {100.0 * $density}]]
  puts [format "cover: %d of %d M7 tracks, %.1f%%" $filled $tracks [expr {100.0 * $filled / $tracks}]]
}

# ============================================================================
# Extraction and timing
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef

set ::clock_tree_built 1
read_constraints $sdc
read_spef -corner SS $spef
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1

# Times are in the libraries' unit, which is ps for this kit.
set slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]
set tns_ps   [sta::format_time [sta::total_negative_slack_cmd max] 1]
if {![string is double -strict $slack_ps] || ![string is double -strict $tns_ps]} {
  fail "no setup slack was reported"
}
puts [format "setup at SS under the cover: worst %.1f ps, total %.1f ps" $slack_ps $tns_ps]
if {$slack_ps < 0.0} {
  puts [format "FAIL  %s  setup slack %.1f ps under %s" $check_name $slack_ps $cover_name]
  exit 1
}
puts [format "PASS  %s  setup slack %.1f ps under %s" $check_name $slack_ps $cover_name]
