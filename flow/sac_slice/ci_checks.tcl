# ----------------------------------------------------------------------------
# ci_checks.tcl
# Constraint, macro and supply checks on a placed slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl

set stage_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]

# A constraint that matches nothing already stops open_stage.
open_stage $stage_db $macros $sdc_file
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
if {[string trim $setup_report] ne ""} {
  fail "check_setup is not clean"
} else {
  puts "PASS  check_setup: every endpoint constrained, every register clocked"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "PASS  [expr {[llength $boxes] / 2}] macros checked for place, core and overlap"

tee -variable placement_report {check_placement -verbose}
if {[regexp {violation|overlap|ERROR} $placement_report]} {
  fail "check_placement reports illegal cells"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    fail "$net grid is not connected: $connected"
  }
}
puts "supply pins open: $open_pins"

if {$failures} {
  error "$failures checks failed on $stage_db"
}
puts "all checks passed on $stage_db"
