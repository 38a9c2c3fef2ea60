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

# Slice port budget as revised (Specification, section 8.3), the same at
# all four positions. The first entry holds every port to the shortest
# outside share of its direction (the configuration inputs and in_ready),
# and each group's own entry raises it to that group's share.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.014, 0.22]
output_ns = [-0.037, 0.23]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30
against = "mean"

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [-0.014, 0.42]
against = "mean"

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [-0.014, 0.33]
against = "mean"

[[timing.port]]
name = "in_kind"
modes = ["func"]
input_ns = [-0.014, 0.33]
against = "mean"

[[timing.port]]
name = "in_agent*"
modes = ["func"]
input_ns = [-0.014, 0.33]
against = "mean"

[[timing.port]]
name = "in_line*"
modes = ["func"]
input_ns = [-0.014, 0.33]
against = "mean"

[[timing.port]]
name = "in_field*"
modes = ["func"]
input_ns = [-0.014, 0.33]
against = "mean"

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [-0.014, 0.52]
against = "mean"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [-0.014, 0.5]
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.014, 0.5]
against = "mean"

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [-0.037, 0.23]
against = "mean"

[[timing.port]]
name = "flag_hit"
modes = ["func"]
output_ns = [-0.037, 0.43]
against = "mean"

[[timing.port]]
name = "flag_valid"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "flag_agent*"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "flag_line*"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "flag_kind"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "flag_mask*"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "flag_value*"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "flag_bound*"
modes = ["func"]
output_ns = [-0.037, 0.35]
against = "mean"

[[timing.port]]
name = "unmapped"
modes = ["func"]
output_ns = [-0.037, 0.27]
against = "mean"

[[timing.port]]
name = "cfg_map_rdata*"
modes = ["func"]
output_ns = [-0.037, 0.33]
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.037, 0.5]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.014, 5.0]
output_ns = [-0.037, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30
against = "mean"
