# ----------------------------------------------------------------------------
# eco.tcl
# Threshold-voltage swaps on a routed database
# ----------------------------------------------------------------------------
# The last few misses are mended by swapping cells between the L, R and SL
# flavours, which share one layout apart from the implant, so no cell moves
# and no wire changes. The resizer can't be used there: on a routed database
# it stops in the global router's callback (signal 11) or cannot build its
# trees from the guides (RSZ-0074).

# Flavours from slow to fast
set eco_flavours {R L SL}

proc eco_flavour {master} {
  if {[regexp {_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc eco_with_flavour {master tag} {
  regsub {_75t_(SL|L|R)$} $master "_75t_$tag" name
  return [[ord::get_db] findMaster $name]
}

# Cells on a path's data arc, from the launching register's output to the
# endpoint, without registers, clock gates or macros.
proc eco_data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      break
    }
    set inst   [$db_pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
      break
    }
    lappend cells $inst
  }
  return $cells
}

proc eco_worst {kind} {
  return [sta::format_time [sta::worst_slack_cmd $kind] 3]
}

# Setup: each failing path has its slowest flavour made one step faster.
# Returns the number of swaps.
proc eco_setup_swaps {margin rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach path_end $ends {
      foreach step {{R L} {L SL}} {
        lassign $step from to
        set done 0
        foreach inst [eco_data_cells $path_end] {
          set name [[$inst getMaster] getName]
          if {[eco_flavour $name] eq $from} {
            set faster [eco_with_flavour $name $to]
            if {$faster ne "NULL"} {
              $inst swapMaster $faster
              incr swaps
              incr changed
              set done 1
            }
          }
        }
        if {$done} {
          break
        }
      }
    }
    puts "eco setup round $round: [llength $ends] paths, $changed swaps, worst [eco_worst max] ps"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# Hold: one cell of each failing path is made one step slower, and kept
# only where the worst setup slack stays above its margin, or where it was
# below already, stays as it was. setup_check is a command that returns the
# worst setup slack in ps; by default the session's own. Returns the number
# of swaps.
proc eco_hold_swaps {hold_margin setup_margin rounds {setup_check {eco_worst max}}} {
  global eco_flavours
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach path_end $ends {
      foreach inst [eco_data_cells $path_end] {
        set name [[$inst getMaster] getName]
        set index [lsearch $eco_flavours [eco_flavour $name]]
        if {$index <= 0} {
          continue
        }
        set slower [eco_with_flavour $name [lindex $eco_flavours [expr {$index - 1}]]]
        if {$slower eq "NULL"} {
          continue
        }
        set before [$inst getMaster]
        set setup_before [{*}$setup_check]
        $inst swapMaster $slower
        if {[{*}$setup_check] < min($setup_margin, $setup_before)} {
          $inst swapMaster $before
          continue
        }
        incr swaps
        incr changed
        break
      }
    }
    puts "eco hold round $round: [llength $ends] paths, $changed swaps, worst [eco_worst min] ps"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# Hold in batches, for designs where timing each swap alone is too slow:
# one cell of each failing path is made one step slower if the setup slack
# at its output is at least guard ps, or if it is not on the exclude list
# when a list is given (a dict of instance names), and the round is undone
# whole if the worst setup slack then falls below its margin, or where it
# was below already, below where it was. Returns the number of swaps kept.
proc eco_hold_swaps_batch {hold_margin setup_margin guard rounds {exclude ""}} {
  global eco_flavours
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Candidates are chosen on the timing before any swap of the round.
    set setup_before [eco_worst max]
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} {
      break
    }
    # The paths' cells are read out first: asking for a slack updates the
    # timing, which frees the paths that find_timing_paths returned.
    set path_pins {}
    foreach path_end $ends {
      set pins {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
          break
        }
        set inst [$db_pin getInst]
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match "*DFF*" $name] || [string match "SDF*" $name]} {
          break
        }
        lappend pins [list $pin $inst]
      }
      lappend path_pins $pins
    }
    set ends [llength $ends]
    set chosen [dict create]
    foreach pins $path_pins {
      foreach entry $pins {
        lassign $entry pin inst
        set name [[$inst getMaster] getName]
        set index [lsearch $eco_flavours [eco_flavour $name]]
        if {$index <= 0} {
          continue
        }
        if {$exclude ne ""} {
          if {[dict exists $exclude [$inst getName]]} {
            continue
          }
        } elseif {[get_property $pin slack_max] < $guard} {
          continue
        }
        set slower [eco_with_flavour $name [lindex $eco_flavours [expr {$index - 1}]]]
        if {$slower eq "NULL"} {
          continue
        }
        dict set chosen [$inst getName] [list $inst [$inst getMaster] $slower]
        break
      }
    }
    if {[dict size $chosen] == 0} {
      puts "eco hold round $round: $ends paths, no cell to swap"
      break
    }
    dict for {name entry} $chosen {
      lassign $entry inst master slower
      $inst swapMaster $slower
    }
    if {[eco_worst max] < min($setup_margin, $setup_before)} {
      dict for {name entry} $chosen {
        lassign $entry inst master slower
        $inst swapMaster $master
      }
      puts "eco hold round $round: [dict size $chosen] swaps undone, setup fell to below its margin"
      break
    }
    incr swaps [dict size $chosen]
    puts "eco hold round $round: $ends paths, [dict size $chosen] swaps, worst [eco_worst min] ps"
  }
  return $swaps
}
