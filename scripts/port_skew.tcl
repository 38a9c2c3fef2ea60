# ----------------------------------------------------------------------------
# port_skew.tcl
# Clock skew at block port registers across levels
# ----------------------------------------------------------------------------
# Run with: CHECK_NETLISTS="block.v top.v" CHECK_TOP=sac_top
# CHECK_BLOCK=sac_slice CHECK_SDC="..." CHECK_CORNER=SS|TT|FF
# CHECK_SPEF_SS|TT|FF="top.spef u_slice0=block.spef ..." sta -no_init -exit
# scripts/port_skew.tcl
#
# A port register is a flop on a timed path through a data pin of a block
# instance, on either side of the pin. The spread of the propagated clock
# arrivals over all of them, in every instance, is held to the limit, for
# the late and the early arrivals alike.
set flat_procedures_only 1
set check_name skew
source [file dirname [info script]]/flat_timing.tcl

set limit_ps 100.0
set corner [setting CHECK_CORNER]
if {[catch {read_flat_design [list $corner]} message]} {
  fail $message
}

# ============================================================================
# Port registers
# ============================================================================
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Flops at both ends of the timed paths through the given pins. Several
# paths are kept per endpoint, so that every launching flop is seen.
proc path_registers {pins} {
  global registers
  set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 32 -unique_paths_to_endpoint]
  foreach end $ends {
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $point is_port]} {
        continue
      }
      set inst [get_cells -of_objects $point]
      if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
        continue
      }
      set clock [clock_pin $inst]
      if {$clock ne ""} {
        dict set registers [get_full_name $clock] $clock
      }
    }
  }
  return [llength $ends]
}

if {[catch {
  set instances [block_instances]
  set registers {}
  foreach instance $instances {
    set name [get_full_name $instance]
    set pins [concat [data_pins $instance input] [data_pins $instance output]]
    set paths [path_registers $pins]
    if {$paths == 0} {
      fail "no timed path passes a data pin of $name"
    }
    puts [format "%-10s %5d data pins  %6d paths" $name [llength $pins] $paths]
  }

  # ============================================================================
  # Arrivals
  # ============================================================================
  if {![dict size $registers]} {
    fail "no flop lies on a path through a block data pin"
  }

  set spreads {}
  foreach {kind property} {late arrival_max_rise early arrival_min_rise} {
    set earliest {}
    set latest {}
    dict for {name pin} $registers {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival]} {
        fail "no $kind clock arrival at $name"
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend spreads $spread
    puts [format "%-5s  earliest %8.1f ps  %s" $kind {*}$earliest]
    puts [format "%-5s  latest   %8.1f ps  %s" $kind {*}$latest]

    # The same arrivals split by side of the block pins, for the diagnosis
    set sides [dict create block {} top {}]
    dict for {name pin} $registers {
      set side top
      foreach instance $instances {
        if {[string first "[get_full_name $instance]/" $name] == 0} {
          set side block
          break
        }
      }
      dict lappend sides $side [get_property $pin $property]
    }
    dict for {side arrivals} $sides {
      if {[llength $arrivals]} {
        puts [format "%-5s  %-5s %5d registers from %8.1f to %8.1f ps, mean %8.1f ps" $kind $side [llength $arrivals] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
      }
    }
  }
} message]} {
  fail $message
}

# ============================================================================
# Verdict
# ============================================================================
set worst [tcl::mathfunc::max {*}$spreads]
set figure [format "%.1f ps spread of clock arrival (late %.1f, early %.1f) at %d port registers around %d blocks at %s, limit %.0f ps" \
  $worst {*}$spreads [dict size $registers] [llength $instances] $corner $limit_ps]
if {$worst > $limit_ps} {
  fail $figure
}
puts "PASS  skew  $figure"
