# ----------------------------------------------------------------------------
# session.tcl
# OpenROAD libraries, corners and stage databases
# ----------------------------------------------------------------------------
source [file dirname [info script]]/platform.tcl
source $platform_dir/liberty_suppressions.tcl

# A fixed count keeps placement results repeatable from run to run.
set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# SS times setup and FF hold. The macros' typical view serves both.
proc read_libraries {macros} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner [macro_liberty $macro]
    }
  }
}

proc read_physical {macros} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [macro_lef $macro]
  }
}

# The platform's clock wire (51 ohm/um) is far above M5's 19, where the tree runs.
proc set_parasitics {} {
  global rc_tcl
  source $rc_tcl
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# A name in the constraints that matches nothing stops the stage.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$} $messages]
  if {[llength $misses]} {
    error "[llength $misses] constraints in $sdc match nothing"
  }
}

proc open_stage {odb macros sdc} {
  global dont_use_cells
  read_libraries $macros
  read_db $odb
  read_constraints $sdc
  set_parasitics
  set_dont_use $dont_use_cells
}

# After the tree, the constraints are read with ::clock_tree_built set and
# the parasitics in place, so that the port delays count from the mean clock
# arrival at the registers. parasitics is placement, global_routing or none.
proc open_clocked_stage {odb macros sdc parasitics} {
  global dont_use_cells
  set ::clock_tree_built 1
  read_libraries $macros
  read_db $odb
  set_parasitics
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  read_constraints $sdc
  set_dont_use $dont_use_cells
}

# Bus bits are stored with escaped brackets (in_data\[0\]).
proc bterm_name {bterm} {
  return [string map {\\ {}} [$bterm getName]]
}

# A netlist with split ports names each bit as an escaped scalar, which
# every view written from the database then keeps. Renamed to plain bus
# bits, the ports are written back as buses. Returns the count renamed.
proc plain_port_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first "\\" $name] < 0} {
      continue
    }
    set plain [bterm_name $bterm]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
      $net rename $plain
    }
    $bterm rename $plain
    incr count
  }
  return $count
}

proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Written under a temporary name first, so a failed stage leaves no database.
proc save_stage {odb} {
  write_db $odb.partial
  file rename -force $odb.partial $odb
}
