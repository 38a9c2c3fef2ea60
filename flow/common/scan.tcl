# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by odb
# ----------------------------------------------------------------------------
# execute_dft_plan is not used, because it adds no lockup latches and can
# end a chain on a synchroniser.

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# Each DFFHQNx* becomes the SDFHx* of its size and flavour, under its own
# name so that register names survive. swapMaster refuses masters with more
# pins, so the instance is rebuilt. SE goes to the enable, SI stays open
# until the chains are stitched.
proc swap_scan_flops {enable_port} {
  global scan_swap
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[find_port $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
# Scan flops whose clock pin sees the named clock, so that no chain mixes clocks.
proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[get_name $clocks] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Serpentine through a set of flops in horizontal bands, south to north when
# upward is 1, so that neighbours in the chain are neighbours on the die.
proc serpentine {flops band upward} {
  set rows {}
  foreach inst $flops {
    dict lappend rows [expr {[inst_y $inst] / $band}] $inst
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach row $order {
    set members [lsort -command compare_x [dict get $rows $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend path {*}$members
    set eastward [expr {!$eastward}]
  }
  return $path
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

# The port buffer, when there is one, sits between a scan port and the chain.
proc port_side_net {port_net} {
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $port_net
}

proc add_buffer {name input output location} {
  global buffer_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm [lindex $buffer_cell 1]] connect $input
  [$inst findITerm [lindex $buffer_cell 2]] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The chains numbered from first split the flops of one clock into stripes
# of equal count from west to east. Each runs north through the west half of its stripe and back south
# through the east half, so it starts and ends near the port edge. The scan
# outputs were tied low in synthesis; the tie is replaced by the chain's last
# QN, which drives the old tie buffer.
proc stitch_scan_chains {flops first chains max_length} {
  global row_height
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu [expr {4 * $row_height}]]

  set flops [lsort -command compare_x $flops]
  set total [llength $flops]
  if {$total > $chains * $max_length} {
    error "$total scan flops don't fit $chains chains of $max_length"
  }

  set lengths {}
  set ties {}
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first + $index}]
    set stripe [lrange $flops [expr {$index * $total / $chains}] [expr {($index + 1) * $total / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set path [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $stripe $half end] $band 0]]

    set in_port [find_port "scan_in\[$chain\]"]
    set in_net [port_side_net [$in_port getNet]]
    if {$in_net eq [$in_port getNet]} {
      set feed [odb::dbNet_create $block "scan_feed_$chain"]
      set pin_box [$in_port getBBox]
      add_buffer "scan_in_buffer_$chain" $in_net $feed [list [$pin_box xMin] [$pin_box yMin]]
      set in_net $feed
    }

    set previous $in_net
    foreach inst $path {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set out_port [find_port "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    while {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        error "scan_out\[$chain\] is driven by [[$driver getInst] getName], not a buffer"
      }
      set source [$input getNet]
      set upstream [$source getFirstOutput]
      if {$upstream eq "NULL" || ![string match BUF* [[[$upstream getInst] getMaster] getName]]} {
        break
      }
      set driver $upstream
    }
    lappend ties $source
    [[$driver getInst] findITerm A] connect $previous
    lappend lengths [llength $path]
  }

  # remove the ties that now drive nothing
  foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
      odb::dbInst_destroy $tie
    }
  }
  return $lengths
}
