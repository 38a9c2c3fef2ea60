# --------------------------------------------------------------
# sac_top.flow.toml
# Flow outputs, modes and hardened slice of sac_top
# --------------------------------------------------------------
[files]
synth = "build/sac_top/1_synth.v"
odb   = "build/sac_top/6_final.odb"
gds   = "build/sac_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sac_top.sdc", "constraints/sac_top_func.sdc"]
vars = { SAC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sac_top.sdc", "constraints/sac_top_shift.sdc"]
vars = { SAC_MODE = "shift" }

# The flow swaps every flop for its scan twin in the floorplan and stitches
# the top's own chains after global placement, so the synthesised netlist
# has neither.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's chains are added by the flow after synthesis"

# The hardened slice, placed four times from its routed views. With no
# netlist here it counts as a hardened block, so each copy draws its own
# sign-off run's power in the top's power and IR-drop analysis (a netlist
# made it a plain macro of no power in run 007e).
[[macro]]
name    = "sac_slice"
lef     = "build/sac_slice/sac_slice.lef"
gds     = "build/sac_slice/6_final.gds"
lib     = { SS = "build/sac_slice/sac_slice_SS.lib", TT = "build/sac_slice/sac_slice_TT.lib", FF = "build/sac_slice/sac_slice_FF.lib" }
