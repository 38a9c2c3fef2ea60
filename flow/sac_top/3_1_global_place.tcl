# ----------------------------------------------------------------------------
# 3_1_global_place.tcl
# Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------
source flow/sac_top/top_stage.tcl
source flow/common/scan.tcl
source flow/sac_top/scan_groups.tcl

open_top_stage 2_pdn.odb

# Every switching port gets a buffer beside its pin. buffer_ports passes over
# scan_en, which the functional constraints hold at 0.
buffer_ports -inputs -outputs
set scan_enable_pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer \
  -location [list [ord::dbu_to_microns [$scan_enable_pin xMin]] [ord::dbu_to_microns [$scan_enable_pin yMin]]]

# Routability mode is left off. The strip's cells fill about a fifth of it,
# and the mode's cell inflation overfilled the writer band until the
# placer diverged (GPL-0305).
source flow/sac_top/boundary_registers.tcl
set boundary_registers [place_boundary_registers]

global_placement -timing_driven -density 0.45

# The columns were only a start, so legalization may still move them.
foreach flop $boundary_registers {
  $flop setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched by location after placement, ten clk chains from 32 and the pclk
# flops as chain 42. A synchroniser's first stage is taken out of the
# stitching and put straight ahead of its second stage, so that its output
# reaches no other flop and no chain ends on it.
proc stitch_top_chains {clock first chains} {
  set block [ord::get_db_block]
  set flops {}
  set first_stages {}
  foreach inst [scan_flops $clock] {
    if {[string match *sync.stage1* [$inst getName]]} {
      lappend first_stages $inst
    } else {
      lappend flops $inst
    }
  }
  set lengths [stitch_scan_chains $flops $first $chains [expr {500 - [llength $first_stages]}]]

  foreach stage1 $first_stages {
    set name [string map {stage1 stage2} [$stage1 getName]]
    set stage2 [$block findInst $name]
    if {$stage2 eq "NULL"} {
      error "no second stage $name for [$stage1 getName]"
    }
    [$stage1 findITerm SI] connect [[$stage2 findITerm SI] getNet]
    [$stage2 findITerm SI] connect [[$stage1 findITerm QN] getNet]
  }
  puts "scan: $clock chains from $first hold $lengths flops and [llength $first_stages] first stages"
}

stitch_top_chains clk 32 10
stitch_top_chains pclk 42 1

# Then each chain is reordered so that the flops of one clock gate follow
# each other (scan_groups.tcl).
set crossings_before 0
set crossings_after  0
for {set chain 32} {$chain <= 42} {incr chain} {
  lassign [group_scan_chain $chain] before after
  incr crossings_before $before
  incr crossings_after  $after
}
puts "scan: hops between clock gates $crossings_before before grouping, $crossings_after after"
global_connect

estimate_parasitics -placement
report_stage_timing 3_1_global_place

save_stage $build/3_1_global_place.odb
