# ----------------------------------------------------------------------------
# sac_slice.toml
# Sign-off configuration of the hardened slice
# ----------------------------------------------------------------------------
include = ["signoff/sac_slice.limits.toml", "signoff/sac_slice.flow.toml"]
design = "designs/sac_slice.json"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the top's log macro, needed only by the bench around the slice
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
