# ----------------------------------------------------------------------------
# clock_report.tcl
# Register and macro clock arrivals of the slice
# ----------------------------------------------------------------------------
# The port registers are those on paths from the functional inputs and to
# the functional outputs. Scan ports are left out, since every flop lies on
# a scan path.
proc port_registers {} {
  set registers {}
  set inputs [get_ports {in_* cfg_* rst}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  set outputs [get_ports {in_ready flag_* unmapped cfg_map_rdata*}]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "input"} {
      dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  return $registers
}

# Clock arrival at every flop and macro clock pin, midway between early and
# late as the sign-off port check takes it, with the mean of the flops and
# the largest offset of a port register from that mean.
proc report_register_clocks {} {
  set registers [port_registers]
  set flops {}
  set ports {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict lappend flops [get_full_name $cell] {*}[pin_clock_arrivals $pin]
    }
  }
  set macro_pins [get_pins -hierarchical {*/rclk */wclk}]

  puts [format "%-6s %6s %8s %8s %8s %6s %9s %9s %9s" corner flops "mean ps" "min ps" "max ps" ports "port off" "macro lo" "macro hi"]
  foreach corner [lsort -unique [concat {*}[lmap {name arrivals} $flops {dict keys $arrivals}]]] {
    set times [lmap {name arrivals} $flops {dict get $arrivals $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset 0.0
    set count 0
    dict for {name arrivals} $flops {
      if {[dict exists $registers $name]} {
        set offset [expr {max($offset, abs([dict get $arrivals $corner] - $mean))}]
        incr count
      }
    }
    set macro_times [lmap pin $macro_pins {dict get [pin_clock_arrivals $pin] $corner}]
    puts [format "%-6s %6d %8.1f %8.1f %8.1f %6d %9.1f %9.1f %9.1f" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $count $offset \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
}

# {corner ps} of the rising clock edge at a pin
proc pin_clock_arrivals {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner seconds} [dict get $arrivals clk] {sta::time_sta_ui $seconds}]
}
