# ----------------------------------------------------------------------------
# chain_length.tcl
# Flops and clocks of every stitched scan chain
# ----------------------------------------------------------------------------
# Run with: CHECK_DESIGN=X.odb|X.def [CHECK_LEFS=...] [CHECK_REPORT=file]
# [CHECK_BLOCK_CHAINS=file...] openroad -no_init -exit scripts/chain_length.tcl
#
# CHECK_REPORT receives one line per chain (master, chain, flops, clock pin),
# which the level above reads as CHECK_BLOCK_CHAINS for chains that pass
# through a hardened block.
source [file dirname [info script]]/../flow/common/platform.tcl

set limit 500

proc fail {message} {
  puts "FAIL  chains  $message"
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
  switch [file extension $design] {
    .odb {
      read_db $design
    }
    .def {
      read_lef $tech_lef
      foreach lef [cell_lefs] {
        read_lef $lef
      }
      if {[info exists ::env(CHECK_LEFS)]} {
        foreach lef $::env(CHECK_LEFS) {
          read_lef $lef
        }
      }
      read_def $design
    }
    default {
      fail "$design is neither a database nor a DEF"
    }
  }
  return $design
}

# block master -> chain -> {flops clock_pin}
proc read_block_chains {} {
  set chains {}
  if {![info exists ::env(CHECK_BLOCK_CHAINS)]} {
    return $chains
  }
  foreach file $::env(CHECK_BLOCK_CHAINS) {
    if {![file exists $file]} {
      fail "no block chain report $file"
    }
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\S+) (\d+) (\d+) (\S+)$} $line -> master chain flops clock]} {
        fail "unreadable line in $file: $line"
      }
      dict set chains $master $chain [list $flops $clock]
    }
    close $handle
  }
  return $chains
}

# ============================================================================
# Netlist walking
# ============================================================================
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_plain_flop {master} {
  return [regexp {^(DFF|DHL|DLL)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Chain stops reached from a net through buffers and inverters: scan inputs
# of flops, block pins named scan_in, and scan output ports. Functional
# outputs are passed over, because a QN often reaches one through an
# inverter.
proc chain_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [plain [$bterm getName]]]} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\\?\[(\d+)\\?\]$} $pin -> chain]} {
        lappend stops [list block $inst $chain]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $stops
}

# The port, or the pin of a cell that is not a buffer, inverter or clock
# gate, at the root of a clock net.
proc clock_root {net} {
  global clock_roots
  if {[dict exists $clock_roots $net]} {
    return [dict get $clock_roots $net]
  }
  set root "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [plain [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input NULL
    if {[is_repeater $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* [$master getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    } else {
      set root "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
  }
  dict set clock_roots $net $root
  return $root
}

proc pin_clock {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "unclocked"
  }
  return [clock_root [$iterm getNet]]
}

proc block_pin_net {inst name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set iterm [$inst findITerm $candidate]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ============================================================================
# Chains
# ============================================================================
if {[catch {
  set design [read_design]
  set block [ord::get_db_block]
  set block_chains [read_block_chains]
  set clock_roots {}

  set scan_inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> chain]} {
      dict set scan_inputs $chain $bterm
    }
  }
  if {![dict size $scan_inputs]} {
    fail "[$block getName] has no scan_in port"
  }

  set problems {}
  set report {}
  set visited {}
  set lengths {}
  foreach chain [lsort -integer [dict keys $scan_inputs]] {
    set net [[dict get $scan_inputs $chain] getNet]
    set flops 0
    set clocks {}
    set end ""
    set through {}
    while {$end eq ""} {
      if {$net eq "NULL"} {
        set end "an open pin"
        break
      }
      set stops [chain_stops $net]
      if {[llength $stops] == 0} {
        set end "nothing, open after $flops flops"
        break
      }
      if {[llength $stops] > 1} {
        set end "a fork into [llength $stops] branches after $flops flops"
        break
      }
      lassign [lindex $stops 0] kind object detail
      switch $kind {
        port {
          set end [plain [$object getName]]
        }
        flop {
          if {[dict exists $visited $object]} {
            set end "a loop at [plain [$object getName]]"
            break
          }
          dict set visited $object 1
          incr flops
          dict set clocks [pin_clock $object CLK] 1
          set output [$object findITerm QN]
          if {$output eq "NULL"} {
            set output [$object findITerm Q]
          }
          set net [$output getNet]
        }
        block {
          set master [[$object getMaster] getName]
          if {![dict exists $block_chains $master $detail]} {
            set end "[plain [$object getName]], whose chain $detail has no report"
            break
          }
          lassign [dict get $block_chains $master $detail] inner clock_pin
          incr flops $inner
          dict set clocks [pin_clock $object $clock_pin] 1
          lappend through "[plain [$object getName]]:$detail"
          set net [block_pin_net $object "scan_out\[$detail\]"]
        }
      }
    }

    set clock_list [lsort [dict keys $clocks]]
    set note [expr {[llength $through] ? " through [join $through]" : ""}]
    puts [format "chain %2d  %4d flops  clock %-8s%s" $chain $flops [join $clock_list ,] $note]
    lappend lengths $flops
    if {$end ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at $end"
    } elseif {$flops == 0} {
      lappend problems "chain $chain holds no flop"
    }
    if {$flops > $limit} {
      lappend problems "chain $chain holds $flops flops"
    }
    if {[llength $clock_list] > 1} {
      lappend problems "chain $chain mixes clocks [join $clock_list {, }]"
    }
    if {[llength $clock_list] == 1 && [llength $through] == 0} {
      lappend report "[$block getName] $chain $flops [lindex $clock_list 0]"
    }
  }

  # flops that no chain reaches
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      incr scan_flops
    } elseif {[is_plain_flop $master]} {
      incr plain_flops
    }
  }
  set unchained [expr {$scan_flops - [dict size $visited]}]
  if {$unchained} {
    lappend problems "$unchained scan flops are on no chain"
  }
  if {$plain_flops} {
    lappend problems "$plain_flops flops or latches have no scan input"
  }
} message]} {
  fail $message
}

if {[info exists ::env(CHECK_REPORT)]} {
  set handle [open $::env(CHECK_REPORT) w]
  puts -nonewline $handle [join [lsort -dictionary $report] \n]
  puts $handle ""
  close $handle
}

# ============================================================================
# Verdict
# ============================================================================
set figure [format "%d chains of %d to %d flops in %s, limit %d" \
  [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [$block getName] $limit]
if {[llength $problems]} {
  foreach problem $problems {
    puts "  $problem"
  }
  fail "$figure: [llength $problems] problems"
}
puts "PASS  chains  $figure, one clock each"
