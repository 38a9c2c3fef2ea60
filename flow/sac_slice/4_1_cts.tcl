# ----------------------------------------------------------------------------
# 4_1_cts.tcl
# Register clock tree with the matrix macros on it
# ----------------------------------------------------------------------------
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/clock_report.tcl

open_stage $build_dir/3_place.odb $macros $sdc_file
set block [ord::get_db_block]
set clock_net [$block findNet clk]

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------
# Left on clk, the macros get a tree of their own beside the register tree.
# Each macro gets a buffer at its clock pins instead (rclk and wclk load
# 25 fF each). The tree builder takes that buffer as it takes a clock gate,
# so the buffer input is a leaf of the register tree and the macro branch
# is balanced against the flops.
set buffer_master [[ord::get_db] findMaster $clock_buffer_macro]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_count]
  [$buffer findITerm [lindex $clock_buffer_pins 0]] connect $clock_net
  [$buffer findITerm [lindex $clock_buffer_pins 1]] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  set pin_box [[$inst findITerm rclk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr macro_count
}
puts "macro clock buffers: $macro_count"
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
repair_clock_inverters

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Late clock at the record's value registers
# ----------------------------------------------------------------------------
# The value registers capture the macros' read data after the field select,
# the slice's longest path, which run 006c missed by 0.9 ps under the top's
# M7. The next stage is one mux into the flag value register, so their clock
# is taken through a buffer of its own, about 35 ps at SS.
set late_registers {}
foreach inst [$block getInsts] {
  if {[string match $late_clock_registers [$inst getName]]} {
    lappend late_registers $inst
  }
}
if {![llength $late_registers]} {
  error "no register matches $late_clock_registers"
}

set late_nets [dict create]
foreach inst $late_registers {
  dict lappend late_nets [[[$inst findITerm CLK] getNet] getName] [$inst findITerm CLK]
}

# Each buffer goes between the loads and their net, and the next one ahead
# of it.
proc net_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver on the net of [[$iterm getInst] getName]"
}

set late_count 0
dict for {net iterms} $late_nets {
  set loads $iterms
  foreach cell $late_clock_buffers {
    set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -load_pins $pins -buffer_cell $cell \
      -buffer_name clkbuf_late_$late_count -net_name clknet_late_$late_count
    set buffer [net_driver [lindex $loads 0]]
    if {[[$buffer getMaster] getName] ne $cell} {
      error "the new net of [[[lindex $loads 0] getInst] getName] is driven by [$buffer getName]"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    set loads [list [$buffer findITerm A]]
    incr late_count
  }
}
puts "late clock: [llength $late_registers] registers on [dict size $late_nets] leaf nets, $late_count buffers"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_register_clocks

save_stage $build_dir/4_1_cts.odb
