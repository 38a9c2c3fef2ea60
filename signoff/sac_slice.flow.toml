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

# Slice port budget, the same at all four positions. Outside the slice each
# path takes 500 ps, so 361.8 ps remain inside. The minimums allow 50 ps of
# clock offset between the top's port registers and this slice's mean.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.019, 0.5]
output_ns = [-0.062, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 11
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.019, 5.0]
output_ns = [-0.062, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 11
against = "mean"
