# --------------------------------------------------------------
# sac_slice.flow.toml
# Flow outputs and modes of sac_slice
# --------------------------------------------------------------
[files]
synth = "build/sac_slice/1_synth.v"
odb = "build/sac_slice/6_final.odb"
gds = "build/sac_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sac_slice.sdc"]
vars = { SAC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sac_slice.sdc"]
vars = { SAC_MODE = "shift" }

# The flow swaps every flop for its scan twin in the floorplan and stitches
# the chains after global placement, so the synthesised netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
