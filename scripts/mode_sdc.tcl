# ----------------------------------------------------------------------------
# mode_sdc.tcl
# Constraints of one mode as timed, for hand-off
# ----------------------------------------------------------------------------
# Run with: SDC_LEVEL=sac_slice|sac_top SDC_BUILD=folder SAC_MODE=func|shift
# SDC_FILES="constraints..." SDC_OUTPUT=file [SDC_THREADS=n]
# openroad -no_init -exit scripts/mode_sdc.tcl
source [file dirname [info script]]/../flow/common/session.tcl

proc fail {message} {
  puts "FAIL  sdc  $message"
  exit 1
}

foreach name {SDC_LEVEL SDC_BUILD SAC_MODE SDC_FILES SDC_OUTPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level   $::env(SDC_LEVEL)
set build   $::env(SDC_BUILD)
set mode    $::env(SAC_MODE)
set sources $::env(SDC_FILES)
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
if {[info exists ::env(SDC_THREADS)]} {
  set_thread_count $::env(SDC_THREADS)
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
switch $level {
  sac_slice {
    set views  {}
    set macros {fakeregfile_128x64}
  }
  sac_top {
    set views  [list $build/views/sac_slice_SS.lib $build/views/sac_slice_FF.lib]
    set macros {fakeram_256x64}
  }
  default {
    fail "level $level is neither sac_slice nor sac_top"
  }
}
foreach file [concat $build/6_final.odb $build/6_final.spef $views $sources] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

if {[catch {
  read_libraries $macros
  foreach corner {SS FF} view $views {
    if {$view ne ""} {
      read_liberty -corner $corner $view
    }
  }
  read_db $build/6_final.odb

  # The parasitics are read ahead of the constraints, as in the top's final
  # stage, because [at_mean_arrival] picks its reference register when the
  # constraints are read, and without wires it picks another one.
  set ::clock_tree_built 1
  foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final.spef
  }
  foreach sdc $sources {
    read_constraints $sdc
  }

  write_sdc -no_timestamp $::env(SDC_OUTPUT)
} message]} {
  fail $message
}

set clocks [llength [all_clocks]]
puts "PASS  sdc  $level mode $mode, $clocks clocks, written to $::env(SDC_OUTPUT)"
