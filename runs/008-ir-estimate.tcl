# ----------------------------------------------------------------------------
# 008-ir-estimate.tcl
# Grid comparison with the slices' current alone
# ----------------------------------------------------------------------------
# A design estimate for run 008, not a sign-off figure: it compares two power
# grid databases by their static drop with the four slices at their own run's
# 79.46 mW and every other cell at none, fed at the bump list's points.
# Usage: DB=2_pdn.odb BUMPS=bumps.txt NET=VDD SLICE_LIB=sac_slice_TT.lib
#        OUT=voltage.csv openroad -no_init -exit runs/008-ir-estimate.tcl
read_db $::env(DB)
read_liberty $::env(SLICE_LIB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet and via resistances of the kit's extraction rules
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sac_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.07946
  }
}

# Feed points, five along the strap over each 10 um bump
set net  [$block findNet $::env(NET)]
set port [odb::dbBTerm_create $net estimate_source]
set pin  [odb::dbBPin_create $port]
set bumps [open $::env(BUMPS)]
while {[gets $bumps line] >= 0} {
  lassign $line name layer x y
  if {$name ne $::env(NET)} {
    continue
  }
  foreach dy {-5 -2.5 0 2.5 5} {
    set cy [expr {$y + $dy}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [ord::microns_to_dbu [expr {$x - 0.05}]] [ord::microns_to_dbu [expr {$cy - 0.05}]] \
      [ord::microns_to_dbu [expr {$x + 0.05}]] [ord::microns_to_dbu [expr {$cy + 0.05}]]
  }
}
close $bumps
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
