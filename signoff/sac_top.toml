# ----------------------------------------------------------------------------
# sac_top.toml
# Sign-off configuration of the checker top
# ----------------------------------------------------------------------------
include = ["signoff/sac_top.limits.toml", "signoff/sac_top.flow.toml"]
design = "designs/sac_top.json"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# ============================================================================
# Power workload
# ============================================================================
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
