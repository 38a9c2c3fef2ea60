# ----------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells among standard cells
# ----------------------------------------------------------------------------
# Run with: CHECK_DESIGN=X.odb|X.def|X.v [CHECK_TOP=name] [CHECK_LEFS=...]
# openroad -no_init -exit scripts/slvt_share.tcl
#
# Taps, fillers and decaps have no signal pin and are not counted, nor are
# macros and hardened blocks.
source [file dirname [info script]]/../flow/common/platform.tcl

set limit_pct 28.0

proc fail {message} {
  puts "FAIL  slvt  $message"
  exit 1
}

# ============================================================================
# Design
# ============================================================================
proc read_design {} {
  global tech_lef
  if {![info exists ::env(CHECK_DESIGN)]} {
    fail "CHECK_DESIGN names no design"
  }
  set design $::env(CHECK_DESIGN)
  if {![file exists $design]} {
    fail "no file $design"
  }

  if {[file extension $design] eq ".odb"} {
    read_db $design
    return $design
  }

  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_lef [macro_lef $macro]
  }
  if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
  }
  switch [file extension $design] {
    .def {
      read_def $design
    }
    .v {
      if {![info exists ::env(CHECK_TOP)]} {
        fail "CHECK_TOP names no top module for $design"
      }
      read_verilog $design
      link_design $::env(CHECK_TOP)
    }
    default {
      fail "$design is neither a database, a DEF nor a netlist"
    }
  }
  return $design
}

# ============================================================================
# Count
# ============================================================================
proc is_standard_cell {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

if {[catch {
  set design [read_design]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$design holds no block"
  }

  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      fail "[$inst getName] is a [$master getName], of no known threshold flavour"
    }
    dict incr counts $flavour
    incr total
  }
} message]} {
  fail $message
}

if {$total == 0} {
  fail "$design holds no standard cell"
}

# ============================================================================
# Verdict
# ============================================================================
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / $total}]
puts [format "cells    LVT %6d  RVT %6d  SLVT %6d  total %6d" \
  [dict get $counts L] [dict get $counts R] $slvt $total]
set figure [format "%.1f%% SLVT (%d of %d standard cells) in %s, limit %.0f%%" \
  $share $slvt $total [$block getName] $limit_pct]
if {$share > $limit_pct} {
  fail $figure
}
puts "PASS  slvt  $figure"
