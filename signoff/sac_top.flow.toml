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

# The hardened slice. Its routed abstract, Liberty and GDS join this entry
# once the slice is signed off, so until then the top is judged from the
# slice's RTL ports alone.
[[macro]]
name = "sac_slice"
