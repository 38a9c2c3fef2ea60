# ----------------------------------------------------------------------------
# 5_1_repair.tcl
# Repair on the parasitics of the first global route
# ----------------------------------------------------------------------------
# Placement estimates missed the wires along the strip: the log's write data
# registers, fed from the writer's pointer through one weak gate over a long
# wire, read +124 ps at the tree stage and -69 ps on the first global route
# (run 007). The global route stage cannot repair, since its slices wear the
# routing twin (EST-0104 there). This stage opens the first route's database
# in a session of its own, where the routes come back from the database's
# guides with the slices' own abstract, and repairs on them. The next global
# route pass then routes every net again.
source flow/sac_top/top_stage.tcl
source flow/sac_top/clock_report.tcl

open_clocked_top_stage 5_1_first_route.odb none
estimate_parasitics -global_routing

# The repairs route each changed net again, incrementally, and the router
# stops on any overflow unless congestion is allowed. Without
# optimize_mirroring the func hold repair stopped so (GRT-0232, run 017),
# on a first route without overflow. Congestion is allowed here: the
# final pass routes every net again and fails on any overflow.
grt::set_allow_congestion 1

puts "repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The margins are those of the tree stage. The next route pass moves wires
# again, but by far less than placement estimates did.
set setup_margin 20.0
set hold_margin  10.0

# No repair_design here: on these parasitics it rerouted each net it
# looked at, and had seen 6,000 of 24,000 nets, buffering 4, when it was
# stopped after 10 minutes (run 007). The tree stage's margins stand.
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold in func, then in shift with scan_en free as in the tree stage, with
# the HB delay cells and the port nets kept out of repair, and setup again.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {![llength $hold_cells]} {
  error "no HB delay cells in the libraries"
}
unset_dont_use $hold_cells
set port_nets [get_nets [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set_dont_touch $port_nets
repair_timing -hold -hold_margin $hold_margin -verbose
read_mode_constraints shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
read_mode_constraints func

# Slew on the first route's wires (slew_repair.tcl): a buffer beside the
# driver of each net over three quarters of the limit, the port nets still
# untouched. The final setup repair then sees the buffers' delay. Run 022t
# kept 13 pins over the limit at SS after that, on five nets from a port
# data register's SDFHx1 to an inverter beside a far slice, 74 um away over
# a near slice: 229 to 244 ps on its final global route, 323 to 353 ps in
# sign-off's extraction, up to 1.46 times as much. So nets of 70 um or more
# get their buffer from two thirds of the limit. Two thirds on every net
# buffered 442 nets in place of 158 (run 025a), most of them in the rows
# below the slices, and that route converged far slower.
source flow/sac_top/slew_repair.tcl
file mkdir $build/reports
buffer_slew_nets 240 BUFx4_ASAP7_75t_L $build/reports/5_1_repair.slew.txt 16 215 70
unset_dont_touch $port_nets
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

detailed_placement
# No optimize_mirroring (as in 3_3_detail_place.tcl)
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# New and moved cells keep the first route's guides or none, so these
# figures are estimates until the next pass.
estimate_parasitics -global_routing
puts "repair: after"
report_stage_timing 5_1_repair
report_design_area

save_stage $build/5_1_repair.odb
