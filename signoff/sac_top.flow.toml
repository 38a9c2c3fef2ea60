# --------------------------------------------------------------
# sac_top.flow.toml
# Flow outputs and modes of sac_top
# --------------------------------------------------------------
[files]
synth = "build/sac_top/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/sac_top.sdc", "constraints/sac_top_func.sdc"]
vars = { SAC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sac_top.sdc", "constraints/sac_top_shift.sdc"]
vars = { SAC_MODE = "shift" }
