# ----------------------------------------------------------------------------
# scan_groups.tcl
# Top scan chains reordered by clock gate
# ----------------------------------------------------------------------------
# Sourced by 3_1_global_place.tcl after the chains are stitched.
#
# A scan hop between two gated groups sees the skew between their subtrees.
# Stitched by location alone, 2,835 of the top's 4,599 hops joined
# registers under different clock gates (run 008 at placement), in run 007e
# 25 such hops missed hold at FF after routing, and in run 008c about 130
# hold buffers on scan hops into the writer queues' head and tail registers
# filled the cells around the four markers that detailed route left. Each
# chain keeps its flops, and the flops of one clock gate are made to follow
# each other, in their order by location (run 010: 105 hops between gates,
# 270 fewer hold buffers).

# Clock gate or clock root above a register, before the tree is built
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {[string match ICG* [[$cell getMaster] getName]] || $input eq "NULL"} {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  error "no clock root above [$inst getName]"
}

# The register whose scan input is on a net
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Hops whose two registers lie under different clock gates
proc gate_crossings {path} {
  set crossings 0
  set previous ""
  foreach inst $path {
    set gate [clock_gate_of $inst]
    if {$previous ne "" && $gate ne $previous} {
      incr crossings
    }
    set previous $gate
  }
  return $crossings
}

# Reorders one chain and returns its crossings before and after
proc group_scan_chain {chain} {
  set in_net [port_side_net [[find_port "scan_in\[$chain\]"] getNet]]
  set path {}
  set net $in_net
  while {[set inst [scan_successor $net]] ne "NULL"} {
    lappend path $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $path] == 0} {
    error "scan_in\[$chain\] reaches no scan input"
  }

  # The chain's output buffer, found from its port
  set driver [[[find_port "scan_out\[$chain\]"] getNet] getFirstOutput]
  while {$driver ne "NULL" && [[[$driver getInst] findITerm A] getNet] ne $net} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    error "scan_out\[$chain\] is not driven from the end of its chain"
  }
  set out_input [[$driver getInst] findITerm A]

  set groups [dict create]
  foreach inst $path {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set grouped [concat {*}[dict values $groups]]

  set previous $in_net
  foreach inst $grouped {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $out_input connect $previous

  # A synchroniser's first stage must still lie straight ahead of its second
  foreach inst $grouped {
    if {[string match *sync.stage1* [$inst getName]]} {
      set next [scan_successor [[$inst findITerm QN] getNet]]
      if {$next eq "NULL" || [$next getName] ne [string map {stage1 stage2} [$inst getName]]} {
        error "[$inst getName] no longer lies ahead of its second stage"
      }
    }
  }
  return [list [gate_crossings $path] [gate_crossings $grouped]]
}

# ----------------------------------------------------------------------------
# Hold cells on the hops that still cross a gate
# ----------------------------------------------------------------------------
# Routed, the hops from one gated group into another missed hold by up to
# 40.1 ps at SS and 16.6 ps at FF (run 012, with 20 ps of repair margin):
# the routed skew between two subtrees grows past what the placement
# estimate gave. Each scan input whose register lies under another clock
# gate than the register that drives it gets one delay cell of its own
# beside its pin before hold repair, which then counts it. A scan input is
# read only in shift, so the cell touches no func path.
proc scan_hop_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[$inst findITerm SI] ne "NULL" || $input eq "NULL"} {
      return $inst
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Whether a scan input comes from a scan_in port through buffers
proc scan_port_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Whether a register is clocked through a clock gate
proc clock_gated {inst} {
  set gate [[ord::get_db_block] findInst [clock_gate_of $inst]]
  return [expr {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]}]
}

# A delay cell at each scan input whose launch is clocked otherwise than its
# register: a scan hop from a register under another clock gate, or a
# chain's first register behind a gate, fed from a scan_in port that shift
# times from the mean arrival while the gate clocks the register late (run
# 017 missed shift hold there by 13.0 ps at SS, scan_in[39] into
# u_writer.g_queue[0].u_queue.head[31]).
proc pad_gate_crossings {cell_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "no cell $cell_name"
  }
  set count 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    set driver [scan_hop_driver $si]
    if {$driver eq "NULL"} {
      if {![scan_port_head $si] || ![clock_gated $inst]} {
        continue
      }
    } elseif {[$driver findITerm SI] eq "NULL"} {
      continue
    } elseif {[clock_gate_of $driver] eq [clock_gate_of $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $cell_name -load_pins [list [sta::find_pin "[$inst getName]/SI"]] \
      -buffer_name "scan_hop_hold_$count" -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  return $count
}
