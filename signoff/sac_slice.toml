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
# Bench of the slice alone
# ============================================================================
# The slice-boundary cases drive a map write in the P0 cycle of a chosen
# observation, which the top's own bench cannot place from its pins.
[[extra_bench]]
top = "sac_slice_tb"
files = ["tb/sac_slice_tb.sv"]
timescale = "1ns/100fs"
plusargs = ["+test=boundary"]

# ============================================================================
# Power workload
# ============================================================================
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
