# ----------------------------------------------------------------------------
# 025-ir-estimate.tcl
# Grid comparison with every cell's sign-off power
# ----------------------------------------------------------------------------
# A design estimate for run 025, not a sign-off figure: the static drop of a
# power grid database with the four slices at their own run's 79.46 mW and
# every other instance at the total power of a sign-off run's power report
# (power/instances.tsv), fed at the bump list's points. It is
# runs/008-ir-estimate.tcl with the instance powers added. On run 022t's
# routed cells and grid it read 3.84% and 3.26%, where sign-off read 3.76%
# and 3.22%.
# Usage: DB=grid.odb BUMPS=bumps.txt NET=VDD SLICE_LIB=sac_slice_TT.lib
#        POWER_TSV=instances.tsv OUT=voltage.csv
#        openroad -no_init -exit runs/025-ir-estimate.tcl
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

# Instance powers in watts, by name, from the report's total_w column
set power [dict create]
set stream [open $::env(POWER_TSV)]
set header [split [gets $stream] "\t"]
set column [lsearch -exact $header total_w]
if {[lindex $header 0] ne "instance" || $column < 0} {
  error "$::env(POWER_TSV): expected columns instance and total_w, read: $header"
}
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  dict set power [lindex $fields 0] [lindex $fields $column]
}
close $stream

set matched 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sac_slice"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.07946
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    incr matched
    if {[dict get $power $name] > 0} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
    }
  }
}
if {$matched == 0} {
  error "no instance of the database is named in $::env(POWER_TSV)"
}
puts "estimate: $matched instances at their reported power, [dict size $power] in the report"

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
