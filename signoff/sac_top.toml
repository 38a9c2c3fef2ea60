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
# Scan ports in mode func
# ============================================================================
# They carry no data in mode func (Interface, section 2.3). The constraints
# give the top's own chains, 32 to 42, a delay of 0 in both directions on
# their clock, and bound the slices' chains by maximum delays.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Both resets enter a two-flop synchroniser in their own domain
# (Specification, section 5.2).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_check_sync.stage1"]
reason = "the check reset pin enters a two-flop synchroniser in the clk domain (Specification, section 5.2)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage1"]
reason = "the APB reset pin enters a two-flop synchroniser in the pclk domain (Specification, section 5.2)"

# The APB bridge's four-phase handshake (Specification, section 3)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_apb_target.acknowledge"]
reason = "the request and acknowledge of the APB bridge's four-phase handshake, each into a two-flop synchroniser (Specification, section 3)"

# The request fields are held from before the request rises until it falls,
# and the clk side captures them behind the clock gate that the synchronised
# request opens. The read data and error are written before the acknowledge
# rises and held until the next request, and the pclk side captures them
# behind the gate that the synchronised acknowledge opens.
[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_wdata", "u_apb_slave.request_write", "u_apb_slave.request_strobe_full"]
to = ["u_apb_target.address", "u_apb_target.wdata", "u_apb_target.write", "u_apb_target.strobe_full"]
reason = "request fields held across the handshake, captured when the synchronised request opens u_apb_target.u_request_gate"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.read_data", "u_apb_target.read_error"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "read data and error held across the handshake, captured when the synchronised acknowledge opens u_apb_slave.u_response_gate"

# In mode func the slices' chain inputs carry nothing: scan_en is held at 0
# and the chains' first flops take their functional input (Interface,
# section 2.3). The constraints bound the path to one check period.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs are static in mode func, where scan_en is 0 (Interface, section 2.3)"

# ============================================================================
# Inputs that the design does not read
# ============================================================================
# The protection type is ignored (Interface, section 2.4).
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB protection is ignored by the register interface (Interface, section 2.4)"

# No register has a writable bit above bit 9 (Interface, section 6.1: CONTROL
# bits 3:0, 8 and 9, TRIGGER bit 0, LOG_INDEX and MAP bits 7:0), so synthesis
# keeps only write data bits 9 to 0.
[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 9 (Interface, section 6.1); the other write data bits are ignored"

# ============================================================================
# Power workload
# ============================================================================
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Feed points: the bumps that the top's power grid stage places on its M9
# straps (build/sac_top/reports/bumps.txt), each spread over its diameter.
# The slices draw their own sign-off run's power.
# BEGIN bump sources (generated by scripts/bump_sources.py; do not edit)
sources.VDD = [["M9", 16.360, 12.604], ["M9", 16.360, 15.104], ["M9", 16.360, 17.604], ["M9", 16.360, 20.104], ["M9", 16.360, 22.604], ["M9", 16.360, 52.604], ["M9", 16.360, 55.104], ["M9", 16.360, 57.604], ["M9", 16.360, 60.104], ["M9", 16.360, 62.604], ["M9", 16.360, 92.604], ["M9", 16.360, 95.104], ["M9", 16.360, 97.604], ["M9", 16.360, 100.104], ["M9", 16.360, 102.604], ["M9", 16.360, 132.604], ["M9", 16.360, 135.104], ["M9", 16.360, 137.604], ["M9", 16.360, 140.104], ["M9", 16.360, 142.604], ["M9", 16.360, 172.604], ["M9", 16.360, 175.104], ["M9", 16.360, 177.604], ["M9", 16.360, 180.104], ["M9", 16.360, 182.604], ["M9", 56.360, 12.604], ["M9", 56.360, 15.104], ["M9", 56.360, 17.604], ["M9", 56.360, 20.104], ["M9", 56.360, 22.604], ["M9", 56.360, 52.604], ["M9", 56.360, 55.104], ["M9", 56.360, 57.604], ["M9", 56.360, 60.104], ["M9", 56.360, 62.604], ["M9", 56.360, 92.604], ["M9", 56.360, 95.104], ["M9", 56.360, 97.604], ["M9", 56.360, 100.104], ["M9", 56.360, 102.604], ["M9", 56.360, 132.604], ["M9", 56.360, 135.104], ["M9", 56.360, 137.604], ["M9", 56.360, 140.104], ["M9", 56.360, 142.604], ["M9", 56.360, 172.604], ["M9", 56.360, 175.104], ["M9", 56.360, 177.604], ["M9", 56.360, 180.104], ["M9", 56.360, 182.604], ["M9", 96.360, 12.604], ["M9", 96.360, 15.104], ["M9", 96.360, 17.604], ["M9", 96.360, 20.104], ["M9", 96.360, 22.604], ["M9", 96.360, 52.604], ["M9", 96.360, 55.104], ["M9", 96.360, 57.604], ["M9", 96.360, 60.104], ["M9", 96.360, 62.604], ["M9", 96.360, 92.604], ["M9", 96.360, 95.104], ["M9", 96.360, 97.604], ["M9", 96.360, 100.104], ["M9", 96.360, 102.604], ["M9", 96.360, 132.604], ["M9", 96.360, 135.104], ["M9", 96.360, 137.604], ["M9", 96.360, 140.104], ["M9", 96.360, 142.604], ["M9", 96.360, 172.604], ["M9", 96.360, 175.104], ["M9", 96.360, 177.604], ["M9", 96.360, 180.104], ["M9", 96.360, 182.604], ["M9", 136.360, 12.604], ["M9", 136.360, 15.104], ["M9", 136.360, 17.604], ["M9", 136.360, 20.104], ["M9", 136.360, 22.604], ["M9", 136.360, 52.604], ["M9", 136.360, 55.104], ["M9", 136.360, 57.604], ["M9", 136.360, 60.104], ["M9", 136.360, 62.604], ["M9", 136.360, 92.604], ["M9", 136.360, 95.104], ["M9", 136.360, 97.604], ["M9", 136.360, 100.104], ["M9", 136.360, 102.604], ["M9", 136.360, 132.604], ["M9", 136.360, 135.104], ["M9", 136.360, 137.604], ["M9", 136.360, 140.104], ["M9", 136.360, 142.604], ["M9", 136.360, 172.604], ["M9", 136.360, 175.104], ["M9", 136.360, 177.604], ["M9", 136.360, 180.104], ["M9", 136.360, 182.604], ["M9", 176.360, 12.604], ["M9", 176.360, 15.104], ["M9", 176.360, 17.604], ["M9", 176.360, 20.104], ["M9", 176.360, 22.604], ["M9", 176.360, 52.604], ["M9", 176.360, 55.104], ["M9", 176.360, 57.604], ["M9", 176.360, 60.104], ["M9", 176.360, 62.604], ["M9", 176.360, 92.604], ["M9", 176.360, 95.104], ["M9", 176.360, 97.604], ["M9", 176.360, 100.104], ["M9", 176.360, 102.604], ["M9", 176.360, 132.604], ["M9", 176.360, 135.104], ["M9", 176.360, 137.604], ["M9", 176.360, 140.104], ["M9", 176.360, 142.604], ["M9", 176.360, 172.604], ["M9", 176.360, 175.104], ["M9", 176.360, 177.604], ["M9", 176.360, 180.104], ["M9", 176.360, 182.604], ["M9", 216.360, 12.604], ["M9", 216.360, 15.104], ["M9", 216.360, 17.604], ["M9", 216.360, 20.104], ["M9", 216.360, 22.604], ["M9", 216.360, 52.604], ["M9", 216.360, 55.104], ["M9", 216.360, 57.604], ["M9", 216.360, 60.104], ["M9", 216.360, 62.604], ["M9", 216.360, 92.604], ["M9", 216.360, 95.104], ["M9", 216.360, 97.604], ["M9", 216.360, 100.104], ["M9", 216.360, 102.604], ["M9", 216.360, 132.604], ["M9", 216.360, 135.104], ["M9", 216.360, 137.604], ["M9", 216.360, 140.104], ["M9", 216.360, 142.604], ["M9", 216.360, 172.604], ["M9", 216.360, 175.104], ["M9", 216.360, 177.604], ["M9", 216.360, 180.104], ["M9", 216.360, 182.604], ["M9", 256.360, 12.604], ["M9", 256.360, 15.104], ["M9", 256.360, 17.604], ["M9", 256.360, 20.104], ["M9", 256.360, 22.604], ["M9", 256.360, 52.604], ["M9", 256.360, 55.104], ["M9", 256.360, 57.604], ["M9", 256.360, 60.104], ["M9", 256.360, 62.604], ["M9", 256.360, 92.604], ["M9", 256.360, 95.104], ["M9", 256.360, 97.604], ["M9", 256.360, 100.104], ["M9", 256.360, 102.604], ["M9", 256.360, 132.604], ["M9", 256.360, 135.104], ["M9", 256.360, 137.604], ["M9", 256.360, 140.104], ["M9", 256.360, 142.604], ["M9", 256.360, 172.604], ["M9", 256.360, 175.104], ["M9", 256.360, 177.604], ["M9", 256.360, 180.104], ["M9", 256.360, 182.604]]
sources.VSS = [["M9", 6.360, 27.204], ["M9", 6.360, 29.704], ["M9", 6.360, 32.204], ["M9", 6.360, 34.704], ["M9", 6.360, 37.204], ["M9", 6.360, 67.204], ["M9", 6.360, 69.704], ["M9", 6.360, 72.204], ["M9", 6.360, 74.704], ["M9", 6.360, 77.204], ["M9", 6.360, 107.204], ["M9", 6.360, 109.704], ["M9", 6.360, 112.204], ["M9", 6.360, 114.704], ["M9", 6.360, 117.204], ["M9", 6.360, 147.204], ["M9", 6.360, 149.704], ["M9", 6.360, 152.204], ["M9", 6.360, 154.704], ["M9", 6.360, 157.204], ["M9", 6.360, 187.204], ["M9", 6.360, 189.704], ["M9", 6.360, 192.204], ["M9", 6.360, 194.704], ["M9", 6.360, 197.204], ["M9", 46.360, 27.204], ["M9", 46.360, 29.704], ["M9", 46.360, 32.204], ["M9", 46.360, 34.704], ["M9", 46.360, 37.204], ["M9", 46.360, 67.204], ["M9", 46.360, 69.704], ["M9", 46.360, 72.204], ["M9", 46.360, 74.704], ["M9", 46.360, 77.204], ["M9", 46.360, 107.204], ["M9", 46.360, 109.704], ["M9", 46.360, 112.204], ["M9", 46.360, 114.704], ["M9", 46.360, 117.204], ["M9", 46.360, 147.204], ["M9", 46.360, 149.704], ["M9", 46.360, 152.204], ["M9", 46.360, 154.704], ["M9", 46.360, 157.204], ["M9", 46.360, 187.204], ["M9", 46.360, 189.704], ["M9", 46.360, 192.204], ["M9", 46.360, 194.704], ["M9", 46.360, 197.204], ["M9", 86.360, 27.204], ["M9", 86.360, 29.704], ["M9", 86.360, 32.204], ["M9", 86.360, 34.704], ["M9", 86.360, 37.204], ["M9", 86.360, 67.204], ["M9", 86.360, 69.704], ["M9", 86.360, 72.204], ["M9", 86.360, 74.704], ["M9", 86.360, 77.204], ["M9", 86.360, 107.204], ["M9", 86.360, 109.704], ["M9", 86.360, 112.204], ["M9", 86.360, 114.704], ["M9", 86.360, 117.204], ["M9", 86.360, 147.204], ["M9", 86.360, 149.704], ["M9", 86.360, 152.204], ["M9", 86.360, 154.704], ["M9", 86.360, 157.204], ["M9", 86.360, 187.204], ["M9", 86.360, 189.704], ["M9", 86.360, 192.204], ["M9", 86.360, 194.704], ["M9", 86.360, 197.204], ["M9", 126.360, 27.204], ["M9", 126.360, 29.704], ["M9", 126.360, 32.204], ["M9", 126.360, 34.704], ["M9", 126.360, 37.204], ["M9", 126.360, 67.204], ["M9", 126.360, 69.704], ["M9", 126.360, 72.204], ["M9", 126.360, 74.704], ["M9", 126.360, 77.204], ["M9", 126.360, 107.204], ["M9", 126.360, 109.704], ["M9", 126.360, 112.204], ["M9", 126.360, 114.704], ["M9", 126.360, 117.204], ["M9", 126.360, 147.204], ["M9", 126.360, 149.704], ["M9", 126.360, 152.204], ["M9", 126.360, 154.704], ["M9", 126.360, 157.204], ["M9", 126.360, 187.204], ["M9", 126.360, 189.704], ["M9", 126.360, 192.204], ["M9", 126.360, 194.704], ["M9", 126.360, 197.204], ["M9", 166.360, 27.204], ["M9", 166.360, 29.704], ["M9", 166.360, 32.204], ["M9", 166.360, 34.704], ["M9", 166.360, 37.204], ["M9", 166.360, 67.204], ["M9", 166.360, 69.704], ["M9", 166.360, 72.204], ["M9", 166.360, 74.704], ["M9", 166.360, 77.204], ["M9", 166.360, 107.204], ["M9", 166.360, 109.704], ["M9", 166.360, 112.204], ["M9", 166.360, 114.704], ["M9", 166.360, 117.204], ["M9", 166.360, 147.204], ["M9", 166.360, 149.704], ["M9", 166.360, 152.204], ["M9", 166.360, 154.704], ["M9", 166.360, 157.204], ["M9", 166.360, 187.204], ["M9", 166.360, 189.704], ["M9", 166.360, 192.204], ["M9", 166.360, 194.704], ["M9", 166.360, 197.204], ["M9", 206.360, 27.204], ["M9", 206.360, 29.704], ["M9", 206.360, 32.204], ["M9", 206.360, 34.704], ["M9", 206.360, 37.204], ["M9", 206.360, 67.204], ["M9", 206.360, 69.704], ["M9", 206.360, 72.204], ["M9", 206.360, 74.704], ["M9", 206.360, 77.204], ["M9", 206.360, 107.204], ["M9", 206.360, 109.704], ["M9", 206.360, 112.204], ["M9", 206.360, 114.704], ["M9", 206.360, 117.204], ["M9", 206.360, 147.204], ["M9", 206.360, 149.704], ["M9", 206.360, 152.204], ["M9", 206.360, 154.704], ["M9", 206.360, 157.204], ["M9", 206.360, 187.204], ["M9", 206.360, 189.704], ["M9", 206.360, 192.204], ["M9", 206.360, 194.704], ["M9", 206.360, 197.204], ["M9", 246.360, 27.204], ["M9", 246.360, 29.704], ["M9", 246.360, 32.204], ["M9", 246.360, 34.704], ["M9", 246.360, 37.204], ["M9", 246.360, 67.204], ["M9", 246.360, 69.704], ["M9", 246.360, 72.204], ["M9", 246.360, 74.704], ["M9", 246.360, 77.204], ["M9", 246.360, 107.204], ["M9", 246.360, 109.704], ["M9", 246.360, 112.204], ["M9", 246.360, 114.704], ["M9", 246.360, 117.204], ["M9", 246.360, 147.204], ["M9", 246.360, 149.704], ["M9", 246.360, 152.204], ["M9", 246.360, 154.704], ["M9", 246.360, 157.204], ["M9", 246.360, 187.204], ["M9", 246.360, 189.704], ["M9", 246.360, 192.204], ["M9", 246.360, 194.704], ["M9", 246.360, 197.204]]
# END bump sources
