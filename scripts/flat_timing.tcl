# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat setup and hold slack per port group
# ----------------------------------------------------------------------------
# Run with: CHECK_NETLISTS="block.v top.v" CHECK_TOP=sac_top
# CHECK_BLOCK=sac_slice CHECK_SDC="..." CHECK_CORNERS="SS TT FF"
# CHECK_SPEF_SS="top.spef u_slice0=block.spef ..." (and one for each corner)
# SAC_MODE=func|shift sta -no_init -exit scripts/flat_timing.tcl
#
# The netlists carry bus ports (flat_timing.py) and are linked flat, with
# each level's parasitics read at its own instance path. port_skew.tcl
# sources the procedures alone.
source [file dirname [info script]]/../flow/common/platform.tcl

set macros {fakeregfile_128x64 fakeram_256x64}

proc fail {message} {
  if {$::capturing} {
    sta::redirect_string_end
  }
  puts "FAIL  $::check_name  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing {file} {
  if {![file exists $file]} {
    fail "no file $file"
  }
  return $file
}

# Runs a script with its messages caught, and returns them.
set capturing 0
proc captured {script} {
  sta::redirect_string_begin
  set ::capturing 1
  set status [catch {uplevel 1 $script} message]
  set ::capturing 0
  set text [sta::redirect_string_end]
  if {$status} {
    fail $message
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# ============================================================================
# Flat design
# ============================================================================
# Every driver of a connected net must carry the corner's parasitics. Drivers
# without a net (dummy clock loads) or without a load (unused input ports)
# are listed as unannotated too, and pass.
proc check_annotation {corner} {
  set text [captured {report_parasitic_annotation -name $corner -report_unannotated}]
  set partial ""
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found (\d+) unannotated drivers\.$} $name]} {
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
      continue
    }
    set object [get_pins -quiet $name]
    set loads 1
    if {![llength $object]} {
      set object [get_ports -quiet $name]
      set loads 0
    }
    if {[llength $object] != 1} {
      fail "unparsed line in the $corner annotation report: $line"
    }
    if {$loads} {
      set net [get_nets -quiet -of_objects $object]
    } else {
      # A port's net carries the port's name.
      set net [get_nets -quiet $name]
    }
    # A pin without a net comes back as the name NULL, which no query knows.
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > $loads} {
      lappend missing $name
    }
  }
  if {$partial eq ""} {
    fail "no count of partially unannotated drivers in the $corner annotation report"
  }
  if {$partial > 0 || [llength $missing]} {
    puts [join [lrange $missing 0 4] \n]
    fail "[llength $missing] drivers of connected nets without $corner parasitics, $partial partially annotated"
  }
}

proc read_flat_design {corners} {
  global macros
  suppress_msg 1111 1140 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner [existing $lib]
    }
    foreach macro $macros {
      read_liberty -corner $corner [existing [macro_liberty $macro]]
    }
  }

  # A module missing from the netlists would be linked as an empty box.
  set text [captured {
    foreach netlist [setting CHECK_NETLISTS] {
      read_verilog [existing $netlist]
    }
    link_design [setting CHECK_TOP]
  }]
  set missing [regexp -all -inline -line {^Warning 198: .*$} $text]
  if {[llength $missing]} {
    puts [join [lrange $missing 0 4] \n]
    fail "[llength $missing] instances link to no module or cell"
  }
  set_cmd_units -time ps

  # The top constraints are written for the top alone, and a few of their
  # names (the slices' scan pins) are not endpoints once the slices are flat.
  set text [captured {
    foreach sdc [setting CHECK_SDC] {
      read_sdc [existing $sdc]
    }
  }]
  set sdc_warnings [warnings $text]
  if {[llength $sdc_warnings]} {
    puts "note: [llength $sdc_warnings] constraint warnings, the first: [lindex $sdc_warnings 0]"
  }

  # Mode shift holds scan_en at 1, and OpenSTA passes no rising edge through
  # a clock gate whose SE is held at 1, which would leave every gated
  # register unclocked here. scan_en is left free instead and its own paths
  # are set false: it is static during shift.
  if {[info exists ::env(SAC_MODE)] && $::env(SAC_MODE) eq "shift"} {
    set scan_enable [get_ports -quiet scan_en]
    if {[llength $scan_enable]} {
      unset_case_analysis $scan_enable
      set_false_path -from $scan_enable
      puts "note: mode shift with scan_en free and its paths false, so that gated registers are clocked"
    }
  }

  # The slice's matrix macros have a typical view only and keep the 10%
  # derate of the slice constraints, which the top constraints do not carry.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

  # Parasitics that do not fit the netlist would leave nets unannotated.
  # Each read_spef -corner makes new parasitics for the corner, named after
  # it, and so replaces the file read before: only the last slice instance
  # was annotated so. The first file of a corner is read so, and the others
  # into the same parasitics by their name. Were the corner's timing to use
  # other parasitics, the top's nets would be missing from these, and
  # check_annotation fails.
  foreach corner $corners {
    set text [captured {
      set first 1
      foreach entry [setting CHECK_SPEF_$corner] {
        set options [list -corner $corner]
        if {!$first} {
          lappend options -name $corner
        }
        set first 0
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance spef]} {
          read_spef {*}$options -path $instance [existing $spef]
        } else {
          read_spef {*}$options [existing $entry]
        }
      }
    }]
    set spef_warnings [warnings $text]
    if {[llength $spef_warnings]} {
      puts [join [lrange $spef_warnings 0 4] \n]
      fail "[llength $spef_warnings] warnings reading the $corner parasitics"
    }
    check_annotation $corner
  }

  set_propagated_clock [all_clocks]
}

proc block_instances {} {
  set block [setting CHECK_BLOCK]
  set instances [get_cells * -filter "ref_name == $block"]
  if {![llength $instances]} {
    fail "[setting CHECK_TOP] holds no instance of $block"
  }
  return $instances
}

# Data pins of a block instance, clock and scan aside
proc data_pins {instance direction} {
  set pins {}
  foreach pin [get_pins -of_objects $instance -filter "direction == $direction"] {
    if {![regexp {/(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst slack over the corners of every path that one of the selections names
proc worst_slack {delay selections} {
  set worst ""
  set endpoint ""
  foreach selection $selections {
    if {![llength [lindex $selection 1]]} {
      continue
    }
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $end endpoint]]
      }
    }
  }
  return [list $worst $endpoint]
}

if {[info exists flat_procedures_only]} {
  return
}

# ============================================================================
# Port groups
# ============================================================================
set check_name flat
# CHECK_JUDGE names the checks that decide the verdict: setup, hold or
# both (the default). The near slices are timed for setup under the top's
# M7 cover and for hold without it (Specification, section 8.4), so each
# of the two sessions judges one of them; the other column is printed.
set judge both
if {[info exists ::env(CHECK_JUDGE)]} {
  set judge $::env(CHECK_JUDGE)
}
if {$judge ni {setup hold both}} {
  fail "CHECK_JUDGE is $judge, expected setup, hold or both"
}
if {[catch {
  set corners [setting CHECK_CORNERS]
  read_flat_design $corners

  set block_inputs {}
  set block_outputs {}
  foreach instance [block_instances] {
    lappend block_inputs {*}[data_pins $instance input]
    lappend block_outputs {*}[data_pins $instance output]
  }

  set fabric_inputs  [get_ports -quiet {obs*_valid obs*_kind obs*_agent* obs*_line* obs*_field* obs*_data*}]
  set fabric_outputs [get_ports -quiet {obs*_ready trigger}]
  set apb_inputs     [get_ports -quiet -filter "direction == input" apb_*]
  set apb_outputs    [get_ports -quiet -filter "direction == output" apb_*]

  set groups [list \
    "top inputs"   [list [list -from $fabric_inputs]] \
    "top to slice" [list [list -through $block_inputs]] \
    "slice to top" [list [list -through $block_outputs]] \
    "outputs"      [list [list -to $fabric_outputs]] \
    "APB"          [list [list -from $apb_inputs] [list -to $apb_outputs]]]

  puts [format "%-14s %10s %10s   %s" group "setup ps" "hold ps" "worst endpoints, setup then hold"]
  set problems {}
  set setup_worst ""
  set hold_worst ""
  foreach {group selections} $groups {
    lassign [worst_slack max $selections] setup setup_end
    lassign [worst_slack min $selections] hold hold_end
    if {$setup eq "" || $hold eq ""} {
      lappend problems "$group has no timed path"
      puts [format "%-14s %10s %10s" $group - -]
      continue
    }
    puts [format "%-14s %10.1f %10.1f   %s, %s" $group $setup $hold $setup_end $hold_end]
    if {$setup < 0 && $judge ne "hold"} {
      lappend problems [format "%s setup %.1f ps" $group $setup]
    }
    if {$hold < 0 && $judge ne "setup"} {
      lappend problems [format "%s hold %.1f ps" $group $hold]
    }
    if {$setup_worst eq "" || $setup < $setup_worst} {
      set setup_worst $setup
    }
    if {$hold_worst eq "" || $hold < $hold_worst} {
      set hold_worst $hold
    }
  }
} message]} {
  fail $message
}

# ============================================================================
# Verdict
# ============================================================================
if {[llength $problems]} {
  fail "[join $problems {, }], worst of [join $corners {, }]"
}
switch $judge {
  setup   {set figure [format "setup %.1f ps" $setup_worst]}
  hold    {set figure [format "hold %.1f ps" $hold_worst]}
  default {set figure [format "setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]}
}
puts [format "PASS  flat  %s, worst of 5 port groups at %s" $figure [join $corners {, }]]
