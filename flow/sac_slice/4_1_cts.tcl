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
