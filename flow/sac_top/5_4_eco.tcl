# ----------------------------------------------------------------------------
# 5_4_eco.tcl
# Threshold-voltage ECO on the routed top, in both modes
# ----------------------------------------------------------------------------
# Flavour swaps only (flow/common/eco.tcl): no cell moves and no wire
# changes. Setup and hold are mended in mode func, then hold in mode shift,
# where a swap may not touch a cell on a func path near its setup margin.
source flow/sac_top/top_stage.tcl
source flow/common/eco.tcl

# A few ps of margin on the extracted slack, as on the slice, whose
# sign-off extraction read within 0.1 ps of the flow's (run 006).
set eco_setup_margin 5.0
set eco_hold_margin  5.0
set eco_rounds       20

read_libraries [list $log_macro]
read_liberty -corner SS $::env(SLICE_LIB_SS)
read_liberty -corner FF $::env(SLICE_LIB_FF)
read_db $build/5_3_ports.odb
set_parasitics

# The parasitics come from 5_4_extract.tcl, run just before on the same
# database.
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_4_eco.spef
}
read_mode_constraints func
puts "eco: func before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold swaps are made in batches: timing each one alone took over 20
# minutes for its first round here (run 007). A cell is swapped only where
# its output has 30 ps of setup slack.
set eco_guard 30.0
set swaps [eco_setup_swaps $eco_setup_margin $eco_rounds]

# ----------------------------------------------------------------------------
# Hold at registers behind a slow clock gate
# ----------------------------------------------------------------------------
# Run 019 missed func hold by 14.1 ps at FF from the writer queue heads to
# the log's write data registers: the data path is two R cells, which no
# swap can slow, and the capture clock runs through the log data gate
# (an ICGx1 driving 12 fF, 80 ps of slew) and three buffers that add 160 ps
# after the gate, where the launch gate's subtree adds 65. For such a miss
# between registers under two different gates, the capturing side's gate
# and the buffers below it first take one flavour faster; where that is
# undone, the launching side's take one flavour slower. A step is undone
# unless the worst hold slack rises and the worst setup slack keeps its
# margin, or where it was below already, its value. On run 019 the faster
# capture branch mended hold (+2.9 ps) but took setup to -24.9 ps, since
# the same registers end the writer pointer's select paths.
proc gate_branch {inst} {
  # The clock gate above a register and the buffers between, by walking up
  # the clock pin's drivers; empty where the walk meets anything else.
  set cells {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [linsert $cells 0 $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    lappend cells $cell
    set iterm [$cell findITerm A]
  }
  return {}
}

# One flavour step on every cell of a branch: +1 faster, -1 slower. Returns
# the list to undo it with.
proc step_branch {branch step} {
  global eco_flavours
  set undo {}
  foreach cell $branch {
    set name [[$cell getMaster] getName]
    set index [lsearch $eco_flavours [eco_flavour $name]]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $eco_flavours]} {
      continue
    }
    set master [eco_with_flavour $name [lindex $eco_flavours $next]]
    if {$master eq "NULL"} {
      continue
    }
    lappend undo [list $cell [$cell getMaster]]
    $cell swapMaster $master
  }
  return $undo
}

proc eco_gate_hold_swaps {hold_margin setup_margin rounds} {
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set hold_before  [eco_worst min]
    set setup_before [eco_worst max]
    set attempt {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
      set start [get_property $path_end startpoint]
      set end   [get_property $path_end endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      set capture_branch [gate_branch [[sta::sta_to_db_pin $end] getInst]]
      set launch_branch  [gate_branch [[sta::sta_to_db_pin $start] getInst]]
      if {![llength $capture_branch] || ![llength $launch_branch] ||
          [lindex $launch_branch 0] eq [lindex $capture_branch 0]} {
        continue
      }
      set capture_gate [[lindex $capture_branch 0] getName]
      set launch_gate  [[lindex $launch_branch 0] getName]
      if {![dict exists $tried capture,$capture_gate]} {
        set attempt [list capture $capture_gate $capture_branch 1]
        break
      }
      if {![dict exists $tried launch,$launch_gate]} {
        set attempt [list launch $launch_gate $launch_branch -1]
        break
      }
    }
    if {![llength $attempt]} {
      break
    }
    lassign $attempt side gate branch step
    dict set tried $side,$gate 1
    set undo [step_branch $branch $step]
    set hold_after  [eco_worst min]
    set setup_after [eco_worst max]
    set what [expr {$step > 0 ? "faster" : "slower"}]
    if {![llength $undo] || $hold_after <= $hold_before || $setup_after < min($setup_margin, $setup_before)} {
      foreach entry $undo {
        lassign $entry cell master
        $cell swapMaster $master
      }
      puts "eco gate round $round: $side $gate, [llength $undo] cells $what, hold $hold_before to $hold_after ps, setup $setup_after ps, undone"
      continue
    }
    incr swaps [llength $undo]
    puts "eco gate round $round: $side $gate, [llength $undo] cells $what, hold $hold_before to $hold_after ps, setup $setup_after ps"
  }
  return $swaps
}

incr swaps [eco_gate_hold_swaps $eco_hold_margin $eco_setup_margin 12]
incr swaps [eco_hold_swaps_batch $eco_hold_margin $eco_setup_margin $eco_guard $eco_rounds]

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# Cells on func paths within the guard of the setup margin stay as they
# are, since the shift session cannot see func setup.
set func_critical [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$eco_setup_margin + $eco_guard}]] {
  foreach inst [eco_data_cells $path_end] {
    dict set func_critical [$inst getName] 1
  }
}
puts "eco: [dict size $func_critical] cells near the func setup margin are kept"

# As in the tree stage, scan_en is left free so that the gated registers are
# clocked, and its own paths are false.
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "eco: shift before"
report_worst_slack -min -digits 1

incr swaps [eco_hold_swaps_batch $eco_hold_margin -1000000.0 $eco_guard $eco_rounds $func_critical]
puts "eco: shift after"
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The drivers of nets still over the 320 ps limit at SS take the SL
# flavour (slew_repair.tcl) where their output keeps the guard of hold
# slack in both modes. On run 014's routed top and its sign-off
# extraction, this took 131 drivers and left 106 of 316 pins over, with
# hold unchanged in both modes.
source flow/sac_top/slew_repair.tcl
file mkdir $build/reports
read_mode_constraints func
set slew_candidates [slew_swap_candidates 320 $build/reports/5_4_eco.slew_before.txt]
puts "eco: [dict size $slew_candidates] slew drivers can take a faster flavour"
set slew_candidates [slew_hold_filter $slew_candidates $eco_guard]
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set slew_candidates [slew_hold_filter $slew_candidates $eco_guard]
set slew_swaps [slew_swap $slew_candidates]
incr swaps $slew_swaps
puts "eco: $slew_swaps slew drivers swapped to SL"
puts "eco: shift after slew swaps"
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
read_mode_constraints func
puts "eco: $swaps flavour swaps"
puts "eco: [llength [slew_violators 320 $build/reports/5_4_eco.slew_after.txt]] pins over the slew limit at SS"
puts "eco: func after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1

save_stage $build/5_4_eco.odb
