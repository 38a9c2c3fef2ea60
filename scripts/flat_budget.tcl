# ----------------------------------------------------------------------------
# flat_budget.tcl
# Flat slack and boundary delays per slice port group and slice position
# ----------------------------------------------------------------------------
# Run with the environment of flat_timing.tcl, one corner loaded
# (CHECK_CORNERS=SS or FF), SAC_MODE=func|shift and CHECK_TABLE=out.csv:
#   sta -no_init -exit scripts/flat_budget.tcl
#
# For every slice instance and every slice port group (a port's name without
# its bit index), the pins' worst slack and the boundary delays that the
# slice constraints would need to describe them, both counted from the mean
# clock arrival at the instance's own registers, as the slice constraints
# count them (Specification, section 8.2):
#   input,  late:  arrival at the pin - mean                 (set_input_delay -max)
#   input,  early: arrival at the pin - mean                 (set_input_delay -min)
#   output, late:  period + mean - uncertainty - arrival - slack (set_output_delay -max)
#   output, early: arrival - slack - mean - uncertainty      (the hold requirement
#                  after the mean edge, set_output_delay -min is its negative)
# Setup is read at the slow corner with late arrivals, hold at the fast one
# with early arrivals. Clock arrivals are listed per instance for its own
# registers, for the slice registers at its data pins and for the top
# registers at the far end of those pins.
#
# It is a report: it fails only when it cannot read or time the assembly.
set flat_procedures_only 1
set check_name budget
source [file dirname [info script]]/flat_timing.tcl

set corners [setting CHECK_CORNERS]
if {[llength $corners] != 1} {
  fail "CHECK_CORNERS names [llength $corners] corners, the table takes one"
}
set corner [lindex $corners 0]
set mode   [setting SAC_MODE]
set table  [setting CHECK_TABLE]
switch $corner {
  SS      {set delay max}
  FF      {set delay min}
  default {fail "corner $corner: setup is read at SS and hold at FF"}
}

# The slice constraints' own period and uncertainties (constraints/sac_slice.sdc)
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 888.8
}
set setup_uncertainty 27.0
set hold_uncertainty  8.0

if {[catch {read_flat_design [list $corner]} message]} {
  fail $message
}

proc pin_value {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  return $values
}

# Worst arrival at a pin for the delay type: the latest for max, the
# earliest for min. Returns "" when the pin is not timed.
proc pin_arrival {pin delay} {
  set values [pin_value $pin arrival_${delay}]
  if {![llength $values]} {
    return ""
  }
  if {$delay eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc pin_slack {pin delay} {
  set value [get_property $pin slack_$delay]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# A block pin is hierarchical and carries no timing of its own. Its inner
# net is read instead: the loads inside for an input, the driver for an
# output. Returns the worst arrival and slack, or empty values.
proc boundary_timing {pin direction delay} {
  set net [get_nets -quiet [get_full_name $pin]]
  if {![llength $net]} {
    fail "no inner net at [get_full_name $pin]"
  }
  set arrivals {}
  set slacks {}
  foreach leaf [get_pins -of_objects $net] {
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
      continue
    }
    set arrival [pin_arrival $leaf $delay]
    set slack [pin_slack $leaf $delay]
    if {$arrival ne "" && $slack ne ""} {
      lappend arrivals $arrival
      lappend slacks $slack
      lappend ::group_slews [get_property $leaf slew_max]
    }
  }
  if {![llength $arrivals]} {
    return [list "" ""]
  }
  if {$delay eq "max"} {
    set arrival [tcl::mathfunc::max {*}$arrivals]
  } else {
    set arrival [tcl::mathfunc::min {*}$arrivals]
  }
  return [list $arrival [tcl::mathfunc::min {*}$slacks]]
}

# Total capacitance of the net at a block pin, both levels' parts
proc net_load {pin} {
  set net [get_nets -of_objects $pin]
  set text [sta::redirect_string_begin; report_net -digits 2 [get_full_name $net]; sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
    fail "no total capacitance for the net at [get_full_name $pin]"
  }
  return $load
}

proc clock_arrivals {pins delay} {
  set arrivals {}
  foreach pin $pins {
    set value [get_property $pin arrival_${delay}_rise]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  return $arrivals
}

proc spread {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  return [list [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# Clock pins of the registers at the far ends of the pins
proc end_registers {pins direction} {
  set clocks {}
  if {$direction eq "input"} {
    set cells [get_fanout -from $pins -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $pins -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clocks $pin
      }
    }
  }
  return $clocks
}

set out [open $table w]
puts $out "mode,corner,check,instance,group,direction,pins,timed,slack,boundary_min,boundary_max,load_max_ff,slew_max_ps"
set clock_out [open [file rootname $table]_clocks.csv w]
puts $clock_out "mode,corner,instance,side,registers,earliest,mean,latest"

if {[catch {
  set registers [all_registers -clock_pins]
  foreach instance [block_instances] {
    set name [get_full_name $instance]
    set own {}
    foreach pin $registers {
      if {[string first "$name/" [get_full_name $pin]] == 0} {
        lappend own $pin
      }
    }
    set own_arrivals [clock_arrivals $own $delay]
    if {![llength $own_arrivals]} {
      fail "no clock arrival at a register of $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$own_arrivals] / [llength $own_arrivals]}]
    puts $clock_out [join [list $mode $corner $name slice [llength $own_arrivals] {*}[spread $own_arrivals]] ,]

    set groups [dict create]
    foreach direction {input output} {
      foreach pin [data_pins $instance $direction] {
        set port [string range [get_full_name $pin] [string length "$name/"] end]
        regsub {\[\d+\]$} $port {} group
        dict lappend groups [list $group $direction] $pin
      }
    }

    set slice_ports {}
    set top_ports {}
    dict for {key pins} $groups {
      lassign $key group direction
      set slacks {}
      set boundaries {}
      set loads {}
      set ::group_slews {}
      foreach pin $pins {
        if {$direction eq "output"} {
          lappend loads [net_load $pin]
        }
        lassign [boundary_timing $pin $direction $delay] arrival slack
        if {$arrival eq "" || $slack eq ""} {
          continue
        }
        lappend slacks $slack
        if {$direction eq "input"} {
          lappend boundaries [expr {$arrival - $mean}]
        } elseif {$delay eq "max"} {
          lappend boundaries [expr {$period + $mean - $setup_uncertainty - $arrival - $slack}]
        } else {
          lappend boundaries [expr {$arrival - $slack - $mean - $hold_uncertainty}]
        }
      }
      if {[llength $slacks]} {
        set worst [format %.1f [tcl::mathfunc::min {*}$slacks]]
        set low [format %.1f [tcl::mathfunc::min {*}$boundaries]]
        set high [format %.1f [tcl::mathfunc::max {*}$boundaries]]
      } else {
        lassign {- - -} worst low high
      }
      set load -
      if {[llength $loads]} {
        set load [format %.2f [tcl::mathfunc::max {*}$loads]]
      }
      set slew -
      if {[llength $::group_slews]} {
        set slew [format %.1f [tcl::mathfunc::max {*}$::group_slews]]
      }
      puts $out [join [list $mode $corner $delay $name $group $direction [llength $pins] [llength $slacks] $worst $low $high $load $slew] ,]
      if {$direction eq "input"} {
        lappend slice_ports {*}[end_registers $pins input]
        lappend top_ports {*}[end_registers $pins output]
      } else {
        lappend slice_ports {*}[end_registers $pins output]
        lappend top_ports {*}[end_registers $pins input]
      }
    }
    foreach {side pins} [list slice_ports $slice_ports top_ports $top_ports] {
      set unique [lsort -unique $pins]
      puts $clock_out [join [list $mode $corner $name $side [llength $unique] {*}[spread [clock_arrivals $unique $delay]]] ,]
    }
  }
} message]} {
  fail $message
}
close $out
close $clock_out
puts "PASS  budget  table of [llength [block_instances]] instances at $corner in mode $mode: $table"
