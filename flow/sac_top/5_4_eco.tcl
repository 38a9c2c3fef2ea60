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
read_db $build/5_3_buffer.odb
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

# ----------------------------------------------------------------------------
# Port registers far from the mean clock arrival
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival at every corner (44.4 ps). The route of run 025b
# put g_port[1]'s in_valid register 48.3 ps after the mean at SS: its clock
# comes through a BUFx4 of its own (clkbuf_far_8) from a leaf buffer 23 um
# away. In run 025d a whole data group of g_port[2] lay 43 to 48 ps late
# (in the session's late arrivals), behind its own clock gate.
#
# A port register whose late arrival lies past the limit less a margin
# takes one flavour step, faster, on the highest cell above its clock pin
# (buffer, inverter or clock gate) all of whose registers are port
# registers of clk lying late by the limit less the margin and 10 ps or
# more; one whose early arrival lies before the mean by as much takes a
# slower step alike. The arrivals are the session's late and early ones
# (the SS and FF corners), held against the late and early means of all
# registers of clk, with the limit scaled by the ratio of those means to
# sign-off's mean arrival.

# Registers below a clock cell, through buffers, inverters and clock gates,
# as {ok registers}: ok is 0 where the tree reaches anything else. The
# tree builder's load cells (inverters with no output net) add nothing.
proc clock_subtree_registers {cell} {
  set registers {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        lassign [clock_subtree_registers $inst] ok below
        if {!$ok} {
          return [list 0 {}]
        }
        lappend registers {*}$below
      } else {
        return [list 0 {}]
      }
    }
  }
  return [list 1 $registers]
}

# The highest cell above a register's clock pin whose registers all lie in
# the dictionary far; {} where even the nearest does not.
proc far_clock_cell {inst far} {
  set found {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB|ICG)} [[$cell getMaster] getName]]} {
      break
    }
    lassign [clock_subtree_registers $cell] ok registers
    if {!$ok || ![llength $registers]} {
      break
    }
    foreach register $registers {
      if {![dict exists $far [$register getName]]} {
        return $found
      }
    }
    set found $cell
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set iterm [$cell findITerm CLK]
    } else {
      set iterm [$cell findITerm A]
    }
  }
  return $found
}

# Registers that start a path to an output or end one from an input
proc port_registers {} {
  set registers [dict create]
  foreach {from to} [list [all_inputs -no_clocks] {} {} [all_outputs]] {
    set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    if {[llength $from]} {
      lappend options -from $from
    } else {
      lappend options -to $to
    }
    foreach path_end [find_timing_paths {*}$options] {
      foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        if {[get_property $point is_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $point]]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $registers]
}

# Late and early arrivals at the clock pins of the registers that clk clocks
proc clock_pin_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "" || "clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    lappend arrivals [list $inst [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

proc eco_port_skew_steps {limit_ps margin_ps late_corner early_corner} {
  set all {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend all $inst
    }
  }
  set late_sum 0.0
  set early_sum 0.0
  set arrivals [clock_pin_arrivals $all]
  foreach entry $arrivals {
    set late_sum  [expr {$late_sum + [lindex $entry 1]}]
    set early_sum [expr {$early_sum + [lindex $entry 2]}]
  }
  set late_mean  [expr {$late_sum / [llength $arrivals]}]
  set early_mean [expr {$early_sum / [llength $arrivals]}]
  set late_limit  [expr {($limit_ps - $margin_ps) * $late_mean / [mean_clock_arrival clk $late_corner]}]
  set early_limit [expr {($limit_ps - $margin_ps) * $early_mean / [mean_clock_arrival clk $early_corner]}]
  set ports [clock_pin_arrivals [port_registers]]
  puts [format "eco: %d port registers of clk; late mean %.1f ps, limit %.1f ps; early mean %.1f ps, limit %.1f ps" \
    [llength $ports] $late_mean $late_limit $early_mean $early_limit]

  # registers past the limit, and those near it, on either side
  set late_over  {}
  set early_over {}
  set late_near  [dict create]
  set early_near [dict create]
  foreach entry $ports {
    lassign $entry inst late early
    if {$late - $late_mean > $late_limit - 10.0} {
      dict set late_near [$inst getName] 1
      if {$late - $late_mean > $late_limit} {
        lappend late_over $entry
      }
    }
    if {$early_mean - $early > $early_limit - 10.0} {
      dict set early_near [$inst getName] 1
      if {$early_mean - $early > $early_limit} {
        lappend early_over $entry
      }
    }
  }

  set steps 0
  set unmended 0
  set stepped [dict create]
  foreach over [list $late_over $early_over] near [list $late_near $early_near] step {1 -1} {
    foreach entry $over {
      lassign $entry inst late early
      set cell [far_clock_cell $inst $near]
      set done 0
      if {$cell ne {} && [dict exists $stepped [$cell getName]]} {
        continue
      }
      if {$cell ne {}} {
        dict set stepped [$cell getName] 1
        set done [llength [step_branch [list $cell] $step]]
      }
      puts [format "eco: port register %s %+.1f ps late, %+.1f ps early of the mean; %s %s" \
        [$inst getName] [expr {$late - $late_mean}] [expr {$early - $early_mean}] \
        [expr {$cell eq {} ? "no clock cell of its own" : [$cell getName]}] \
        [expr {$done ? ($step > 0 ? "stepped faster" : "stepped slower") : "not stepped"}]]
      if {$done} {
        incr steps
      } else {
        incr unmended
      }
    }
  }
  puts "eco: $steps port skew steps, $unmended port registers past the limit left"
  return $steps
}

# Two rounds, so that a cell two flavours off can take both steps. The
# limit is sign-off's, 5% of the 888.9 ps period.
set port_skew_steps 0
for {set round 0} {$round < 2} {incr round} {
  set stepped [eco_port_skew_steps 44.44 4.0 SS FF]
  incr port_skew_steps $stepped
  if {$stepped == 0} {
    break
  }
}
puts "eco: $port_skew_steps port skew steps in all"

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
# Registers and clock gates at the last misses
# ----------------------------------------------------------------------------
# Run 019b kept three misses that no data cell could mend, each at the end
# of the flavour range or on no data cell at all: setup into a port group's
# clock gate enable (three SL buffers on the path), func hold from a writer
# queue head into the log's write data registers (two R cells) and shift
# hold from a fabric input into a port data register (two R buffers).
# Registers and clock gates share one layout across the flavours too, so a
# step on them moves no wire either. A register's flavour sets its own
# clock-to-output, setup and hold times; a gate's sets its enable setup
# time and the delay to its registers, which move with it. In a scratch
# session on run 019b's routed top with the flow's extraction, the R
# flavour on the launching head register or on the capturing log register
# took either log endpoint from -2.2 to -1.3 ps (the next endpoint then
# worst), the R flavour on the port data register took shift hold from
# -4.6 ps to the log's -2.2, and the L flavour on the port group's gate took
# func setup from -3.3 to +5.3 ps, moving its 64 registers 17 ps earlier.
#
# For each endpoint below the margin, worst first, one register or gate is
# stepped at a time, and the step that raises the endpoint's slack most is
# kept (the endpoint is tried again until no step is kept), if the
# worst slack of the same kind does not fall and the worst slack of the
# other kind keeps its margin, or where it was below already, its value:
# for hold, the capturing register takes either other flavour and the
# launching register one step slower; for setup, the capturing register,
# the launching register and a clock gate at the endpoint one step faster.
# Registers in exclude (a dict of instance names) are left alone.
proc eco_endpoint_slack {pin kind} {
  set ends [find_timing_paths -to $pin -path_delay $kind]
  if {![llength $ends]} {
    return 1e6
  }
  return [get_property [lindex $ends 0] slack]
}

proc eco_is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc eco_step_master {inst step} {
  global eco_flavours
  set name [[$inst getMaster] getName]
  set index [lsearch $eco_flavours [eco_flavour $name]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $eco_flavours]} {
    return NULL
  }
  return [eco_with_flavour $name [lindex $eco_flavours $next]]
}

proc eco_endpoint_options {kind start_pin end_pin exclude} {
  global eco_flavours
  set options {}
  set end_inst [[sta::sta_to_db_pin $end_pin] getInst]
  set start_inst ""
  if {![get_property $start_pin is_port]} {
    set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
  }
  if {$kind eq "min"} {
    if {[eco_is_register $end_inst] && ![dict exists $exclude [$end_inst getName]]} {
      set name [[$end_inst getMaster] getName]
      foreach tag $eco_flavours {
        if {$tag ne [eco_flavour $name]} {
          lappend options $end_inst [eco_with_flavour $name $tag]
        }
      }
    }
    if {$start_inst ne "" && [eco_is_register $start_inst] && ![dict exists $exclude [$start_inst getName]]} {
      lappend options $start_inst [eco_step_master $start_inst -1]
    }
  } else {
    if {[eco_is_register $end_inst] || [string match ICG* [[$end_inst getMaster] getName]]} {
      lappend options $end_inst [eco_step_master $end_inst 1]
    }
    if {$start_inst ne "" && [eco_is_register $start_inst]} {
      lappend options $start_inst [eco_step_master $start_inst 1]
    }
  }
  set valid {}
  foreach {inst master} $options {
    if {$master ne "NULL" && $master ne ""} {
      lappend valid $inst $master
    }
  }
  return $valid
}

proc eco_endpoint_swaps {kind margin other_margin rounds {exclude ""}} {
  set other [expr {$kind eq "min" ? "max" : "min"}]
  if {$exclude eq ""} {
    set exclude [dict create]
  }
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    # Names first: a slack query updates the timing and frees the paths.
    set ends {}
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      set end [get_property $path_end endpoint]
      if {[get_property $end is_port]} {
        continue
      }
      set end_name [get_full_name $end]
      if {[dict exists $tried $end_name]} {
        continue
      }
      lappend ends [list [get_property $path_end startpoint] $end]
    }
    if {![llength $ends]} {
      break
    }
    lassign [lindex $ends 0] start_pin end_pin
    set end_name [get_full_name $end_pin]
    set same_before  [eco_worst $kind]
    set other_before [eco_worst $other]
    set slack_before [eco_endpoint_slack $end_pin $kind]
    set best ""
    set best_slack $slack_before
    foreach {inst master} [eco_endpoint_options $kind $start_pin $end_pin $exclude] {
      set old [$inst getMaster]
      $inst swapMaster $master
      set slack [eco_endpoint_slack $end_pin $kind]
      set same  [eco_worst $kind]
      set other_after [eco_worst $other]
      $inst swapMaster $old
      if {$slack > $best_slack && $same >= $same_before &&
          $other_after >= min($other_margin, $other_before)} {
        set best [list $inst $master]
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      dict set tried $end_name 1
      puts "eco endpoint round $round: $kind at $end_name ($slack_before ps), no step kept"
      continue
    }
    lassign $best inst master
    set from [[$inst getMaster] getName]
    lappend ::eco_endpoint_log [list $inst [$inst getMaster]]
    $inst swapMaster $master
    incr swaps
    puts "eco endpoint round $round: $kind at $end_name, [$inst getName] $from to [$master getName], $slack_before to $best_slack ps, worst $kind [eco_worst $kind] ps, $other [eco_worst $other] ps"
  }
  return $swaps
}

set ::eco_endpoint_log {}
incr swaps [eco_endpoint_swaps max $eco_setup_margin $eco_hold_margin 40]
incr swaps [eco_endpoint_swaps min $eco_hold_margin $eco_setup_margin 40]

# ----------------------------------------------------------------------------
# Setup into the slices, with the flat reading's margin
# ----------------------------------------------------------------------------
# The slices' Liberty views read the paths into a slice's reset pin better
# than flat timing with every level annotated does: on run 019c, the path
# into u_slice3/rst had +31.2 ps here and -4.5 ps flat, where it runs
# through six hold buffers inside the slice, and no other slice input was
# within 100 ps of it. Paths into slice inputs are therefore taken to this
# stage's margin plus that 35.7 ps, one flavour step faster at a time on
# their data cells, as in eco_setup_swaps; a round is undone if the worst
# hold slack then falls below its margin, or where it was below already,
# below where it was.
set eco_slice_setup_margin [expr {$eco_setup_margin + 35.7}]
proc eco_slice_input_setup {margin hold_margin rounds} {
  set pins {}
  foreach inst [get_cells -quiet * -filter "ref_name == sac_slice"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      lappend pins $pin
    }
  }
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set hold_before [eco_worst min]
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -to $pins -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $margin] {
      foreach step {{R L} {L SL}} {
        lassign $step from to
        set chosen {}
        foreach inst [eco_data_cells $path_end] {
          set name [[$inst getMaster] getName]
          if {[eco_flavour $name] eq $from && [eco_with_flavour $name $to] ne "NULL"} {
            lappend chosen [list $inst [$inst getMaster] [eco_with_flavour $name $to]]
          }
        }
        if {[llength $chosen]} {
          lappend cells {*}$chosen
          break
        }
      }
    }
    if {![llength $cells]} {
      break
    }
    foreach entry $cells {
      lassign $entry inst master faster
      $inst swapMaster $faster
    }
    if {[eco_worst min] < min($hold_margin, $hold_before)} {
      foreach entry [lreverse $cells] {
        lassign $entry inst master faster
        $inst swapMaster $master
      }
      puts "eco slice inputs round $round: [llength $cells] swaps undone, hold fell to below its margin"
      break
    }
    incr swaps [llength $cells]
    puts "eco slice inputs round $round: [llength $cells] swaps"
  }
  report_checks -path_delay max -to $pins -format end -group_path_count 3
  return $swaps
}
incr swaps [eco_slice_input_setup $eco_slice_setup_margin $eco_hold_margin 10]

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
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {![get_property $pin is_port]} {
      dict set func_critical [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
  }
}

# The worst path to an endpoint is not always the one through a cell, so
# every cell whose own output reads within the guard is kept too. In run
# 022s two hold buffers of obs3_valid lay on a path to a port gate's enable
# that was not the worst to it, and this pass stepped them from SL to R,
# which took func setup from +5.3 to -6.4 ps.
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= $eco_setup_margin + $eco_guard} {
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    dict set func_critical [[$db_pin getInst] getName] 1
  }
}
puts "eco: [dict size $func_critical] cells and registers near the func setup margin are kept"
set func_setup_before_shift [eco_worst max]

# As in the tree stage, scan_en is left free so that the gated registers are
# clocked, and its own paths are false.
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
puts "eco: shift before"
report_worst_slack -min -digits 1

incr swaps [eco_hold_swaps_batch $eco_hold_margin -1000000.0 $eco_guard $eco_rounds $func_critical]
set ::eco_endpoint_log {}
set shift_register_swaps [eco_endpoint_swaps min $eco_hold_margin -1000000.0 40 $func_critical]
puts "eco: shift after"
report_worst_slack -min -digits 1
set shift_hold_after [eco_worst min]

# Func endpoints that the shift pass left below the setup margin get their
# register or gate steps now, kept only if shift hold keeps its margin or
# where it stood. This comes before the undo below, which would otherwise
# take back shift steps that did not cause the miss: in run 022s the shift
# pass left a port gate's enable at -6.4 ps through input cells that its
# hold swaps shared with shift paths, and the undo took back all four
# register steps without mending it.
set shift_steps $::eco_endpoint_log
read_mode_constraints func
if {[eco_worst max] < $eco_setup_margin} {
  set ::eco_endpoint_log {}
  set late_steps [eco_endpoint_swaps max $eco_setup_margin $eco_hold_margin 20]
  read_mode_constraints shift
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  if {[eco_worst min] < min($eco_hold_margin, $shift_hold_after)} {
    foreach entry [lreverse $::eco_endpoint_log] {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts "eco: $late_steps late func steps undone, shift hold fell to [eco_worst min] ps"
    set late_steps 0
  }
  read_mode_constraints func
  puts "eco: $late_steps late func steps kept, func setup [eco_worst max] ps"
  incr swaps $late_steps
}

# The register steps of the shift session are undone, last first, while
# func setup stays below half its margin, or where it was below already,
# below where it was. Half the margin still covers the step from the
# flow's extraction to sign-off's, 1.3 ps at most on run 019b's misses. On
# run 019b the R flavour on the port data register that missed shift hold
# by 12.8 ps took func setup from 5.5 to 4.4 ps.
set func_floor [expr {min($eco_setup_margin / 2.0, $func_setup_before_shift)}]
set undone 0
foreach entry [lreverse $shift_steps] {
  if {[eco_worst max] >= $func_floor} {
    break
  }
  lassign $entry inst master
  $inst swapMaster $master
  incr undone
}
puts "eco: [expr {$shift_register_swaps - $undone}] shift register steps kept, $undone undone, func setup [eco_worst max] ps"
incr swaps [expr {$shift_register_swaps - $undone}]


# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The drivers of nets still over the 320 ps limit at SS take the SL
# flavour (slew_repair.tcl) where their output keeps the guard of hold
# slack in both modes. On run 014's routed top and its sign-off
# extraction, this took 131 drivers and left 106 of 316 pins over, with
# hold unchanged in both modes. FF counts too, from 310 ps: sign-off read
# four scan enable pins of the log writer's queue registers at 321.0 to
# 321.7 ps at FF on run 025d2, behind a BUFx24 in R, and none over at SS.
source flow/sac_top/slew_repair.tcl
file mkdir $build/reports
read_mode_constraints func
set slew_candidates [slew_swap_candidates 320 $build/reports/5_4_eco.slew_before.txt]
proc slew_violators_ff {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -scenes FF -max_count 1000000 > $file
  set_max_transition 320 [current_design]
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex [regexp -inline -all {\S+} $line] 0]]
    if {[llength $pin] != 1} {
      close $stream
      error "slew report line names no single pin: $line"
    }
    lappend pins $pin
  }
  close $stream
  return $pins
}
dict for {name pin} [slew_drivers [slew_violators_ff 310 $build/reports/5_4_eco.slew_before_FF.txt]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[eco_flavour [[$inst getMaster] getName]] ni {"" SL}} {
    dict set slew_candidates $name $pin
  }
}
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
