# ----------------------------------------------------------------------------
# pin_order.tcl
# Pin-order tables of each block edge
# ----------------------------------------------------------------------------
# Run with: CHECK_DESIGN=X.odb|X.def CHECK_TABLES=folder [CHECK_LEFS=...]
# openroad -no_init -exit scripts/pin_order.tcl
source [file dirname [info script]]/../flow/common/platform.tcl

set slice_config [file dirname [info script]]/../flow/sac_slice/config.tcl

proc fail {message} {
  puts "FAIL  pins  $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Design
# ============================================================================
if {![info exists ::env(CHECK_DESIGN)] || ![info exists ::env(CHECK_TABLES)]} {
  fail "CHECK_DESIGN and CHECK_TABLES must both be set"
}
set design $::env(CHECK_DESIGN)
set tables $::env(CHECK_TABLES)
if {![file exists $design]} {
  fail "no file $design"
}

if {[catch {
  switch [file extension $design] {
    .odb {
      read_db $design
    }
    .def {
      read_lef $tech_lef
      if {[info exists ::env(CHECK_LEFS)]} {
        foreach lef $::env(CHECK_LEFS) {
          read_lef $lef
        }
      }
      read_def $design
    }
    default {
      error "$design is neither a database nor a DEF"
    }
  }
} message]} {
  fail $message
}
set block [ord::get_db_block]
set top [$block getName]
set digest [lindex [exec sha256sum $design] 0]

# ============================================================================
# Edges
# ============================================================================
# The edge that each port must lie on
proc wanted_edge {top name} {
  if {$top eq "sac_slice"} {
    return south
  }
  if {[regexp {^(obs[0-3]_|trigger$)} $name]} {
    return south
  }
  if {[regexp {^scan_} $name]} {
    return east
  }
  return west
}

switch $top {
  sac_top {
    set edges {south west east}
  }
  sac_slice {
    set edges {south}
  }
  default {
    fail "$design holds $top, neither sac_top nor sac_slice"
  }
}

set die [$block getDieArea]
set problems {}
set off_edge 0
set on_edge {}
foreach edge $edges {
  dict set on_edge $edge {}
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend problems "$name has [llength $boxes] pin shapes, not 1"
    continue
  }
  set box [lindex $boxes 0]

  # distance of the shape from each die edge
  set distance [dict create \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  set edge [wanted_edge $top $name]
  set offset [dict get $distance $edge]
  if {$edge in {south north}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  }
  if {$offset != 0} {
    incr off_edge
    set gap [dict get $distance $nearest]
    if {$gap == 0} {
      set where "on the $nearest edge"
    } elseif {$gap < 0} {
      set where "outside the die"
    } else {
      set where "inside the die"
    }
    lappend problems [format "%s lies %.3f um off the %s edge, %s" $name [um $offset] $edge $where]
  }
  dict lappend on_edge $edge [list $position $name [[$box getTechLayer] getName] $offset]
}

# ============================================================================
# Order
# ============================================================================
proc names_along {entries} {
  set names {}
  foreach entry [lsort -real -index 0 $entries] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# bus -> bit numbers
proc bus_bits {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      dict set bits $name {}
    }
  }
  return $bits
}

proc bus_width {bits bus} {
  if {![dict exists $bits $bus]} {
    return 0
  }
  return [llength [dict get $bits $bus]]
}

proc first_break {actual expected} {
  set index 0
  foreach have $actual want $expected {
    if {$have ne $want} {
      return [list $index $have $want]
    }
    incr index
  }
  return {}
}

set south [names_along [dict get $on_edge south]]
set bits [bus_bits $south]

if {$top eq "sac_top"} {
  # The frozen fabric order: data byte b of ports 0 to 3 for every b, then
  # each port's control group, then trigger, least significant bit west.
  set width [bus_width $bits obs0_data]
  foreach port {1 2 3} {
    if {[bus_width $bits obs${port}_data] != $width} {
      lappend problems "obs${port}_data has [bus_width $bits obs${port}_data] bits on the south edge, obs0_data $width"
    }
  }
  if {$width == 0 || $width % 8} {
    lappend problems "obs0_data has $width bits on the south edge, not whole bytes"
  }
  set expected {}
  for {set byte 0} {$byte < $width / 8} {incr byte} {
    foreach port {0 1 2 3} {
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend expected "obs${port}_data\[[expr {8 * $byte + $bit}]\]"
      }
    }
  }
  foreach port {0 1 2 3} {
    lappend expected obs${port}_valid obs${port}_kind
    foreach field {agent line field} {
      for {set bit 0} {$bit < [bus_width $bits obs${port}_$field]} {incr bit} {
        lappend expected "obs${port}_${field}\[$bit\]"
      }
    }
    lappend expected obs${port}_ready
  }
  lappend expected trigger
  set rule "the frozen fabric order"
} else {
  # the slice flow's own order, with clk at the centre of the edge
  set handle [open $slice_config]
  set text [read $handle]
  close $handle
  if {![regexp {\nset port_order \{([^\}]*)\}} $text -> port_order]} {
    fail "no port_order in $slice_config"
  }
  set expected {}
  foreach bus $port_order {
    if {[dict exists $bits $bus] && [llength [dict get $bits $bus]]} {
      foreach bit [lsort -integer [dict get $bits $bus]] {
        lappend expected "$bus\[$bit\]"
      }
    } else {
      lappend expected $bus
    }
  }
  set expected [linsert $expected [expr {[llength $expected] / 2}] clk]
  set rule "the slice flow's port order"
}

set break [first_break $south $expected]
if {[llength $break]} {
  lassign $break index have want
  lappend problems [format "south edge out of %s at pin %d: %s where %s belongs (%d pins, %d expected)" \
    $rule $index [expr {$have eq "" ? "nothing" : $have}] [expr {$want eq "" ? "nothing" : $want}] \
    [llength $south] [llength $expected]]
}

# Two pins at one point of an edge cannot both be met.
foreach edge $edges {
  set last ""
  foreach entry [lsort -real -index 0 [dict get $on_edge $edge]] {
    lassign $entry position name
    if {$last ne "" && $position == [lindex $last 0]} {
      lappend problems [format "%s and %s share x or y = %.3f um on the %s edge" \
        [lindex $last 1] $name [um $position] $edge]
    }
    set last $entry
  }
}

# ============================================================================
# Tables
# ============================================================================
file mkdir $tables
set direction [dict create south "west to east" west "south to north" east "south to north"]
foreach edge $edges {
  set entries [lsort -real -index 0 [dict get $on_edge $edge]]
  set path [file join $tables ${top}_$edge.csv]
  set handle [open $path w]
  puts $handle "# Generated by scripts/pin_order.tcl from $design, do not edit."
  puts $handle "# Database sha256 $digest"
  puts $handle [format "# %s, %s edge, %d pins, %s. Position is the pin centre from the die's south-west corner, offset its distance from the die edge." \
    $top $edge [llength $entries] [dict get $direction $edge]]
  puts $handle "index,pin,layer,edge,position_um,offset_um"
  set index 0
  foreach entry $entries {
    lassign $entry position name layer offset
    puts $handle [format "%d,%s,%s,%s,%.3f,%.3f" $index $name $layer $edge [um $position] [um $offset]]
    incr index
  }
  close $handle
  puts [format "table  %-40s %5d pins" $path [llength $entries]]
}

# ============================================================================
# Verdict
# ============================================================================
set counts {}
foreach edge $edges {
  lappend counts "[llength [dict get $on_edge $edge]] $edge"
}
set figure "[join $counts {, }] pins of $top"
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  set count [llength $problems]
  fail "$figure: $count problem[expr {$count > 1 ? "s" : ""}], $off_edge off an edge"
}
puts "PASS  pins  $figure, south edge in $rule, every pin on its edge"
