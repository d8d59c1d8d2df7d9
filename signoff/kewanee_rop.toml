# ============================================================================
# kewanee_rop.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/kewanee_rop.limits.toml"
design   = "designs/kewanee_rop.json"
patience = 4

# The views of the routed slice that the top is built on, where the slice
# flow writes them unless another folder is given with -D slice_views=...
[vars]
slice_views = "build/rop_slice/views"

[files]
synth = "build/kewanee_rop/synth.v"
odb   = "build/kewanee_rop/final.odb"
gds   = "build/kewanee_rop/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kewanee_rop.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kewanee_rop.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

# Scan ports carry no data in func mode, where scan_en is held low by case
# analysis, so they keep a small budget there.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks and resets in func mode, and every functional port in shift mode,
# where the tester drives all pins at 100 MHz.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Hardened partition and macros
# ----------------------------------------------------------------------------

[[macro]]
name = "rop_slice"
lef  = "$slice_views/rop_slice.lef"
gds  = "build/rop_slice/final.gds"
lib  = { slow = "$slice_views/rop_slice_slow.lib", typical = "$slice_views/rop_slice_typical.lib", fast = "$slice_views/rop_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains of the spine are inserted after synthesis by the scan stage of the flow"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are addressed by apb_paddr[11:2], and the two byte-address bits are ignored (Kewanee-ROP interface, section 7.1)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_apb.request", "u_spine.u_apb.u_error_request_sync.q", "u_spine.u_csr.acknowledge",
          "u_spine.u_csr.error_request", "u_spine.u_csr.reload_request", "u_spine.u_csr.status"]
reason = "request and acknowledge of the configuration handshake, the error report and its acknowledge, the reload request and the status copy, each through a two-stage rop_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_spine.u_core_reset.chain"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_spine.u_apb_reset.chain"]
reason = "APB reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_spine.u_csr.in_reset"]
reason = "core reset state, taken into the APB domain through a synchronizer so that core-side accesses are refused"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_apb.request_perf", "u_spine.u_apb.request_perf_select", "u_spine.u_apb.request_ctrl_valid",
          "u_spine.u_apb.request_gate_enable", "u_spine.u_apb.request_command", "u_spine.u_apb.request_command_bits",
          "u_spine.u_apb.request_color_valid", "u_spine.u_apb.request_clear_color"]
reason = "request fields held by the APB side until acknowledged, taken by the core only in the cycle after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_spine.u_csr.response", "u_spine.u_csr.error_flags"]
reason = "counter response and error flags held by the core until acknowledged, taken by the APB side under its synchronized acknowledge or error request"

# The APB answer registers also sample the raw apb_rst_n pin, so that no
# answer leaves once the master has abandoned its transfer. A metastable
# answer can only meet a master that is already in reset (Kewanee-ROP
# interface, section 9.4).
[[crossing]]
scheme = "other"
from   = ["apb_rst_n"]
to     = ["u_spine.u_apb.apb_prdata", "u_spine.u_apb.apb_pready", "u_spine.u_apb.apb_pslverr"]
reason = "the raw APB reset blocks every answer, because the master abandons its transfer when the pin falls, three edges before the synchronized reset arrives"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points under the bump pads on the M9 straps, three along each strap
# under a 16 um pad, on a 27 um array of alternating VDD and VSS bumps
# centred on the die. pdn.tcl writes the same list into the build folder.
[power]
sources.VDD = [
  ["M9", 5.580, 9.247], ["M9", 5.580, 14.580], ["M9", 5.580, 19.913], ["M9", 11.580, 9.247],
  ["M9", 11.580, 14.580], ["M9", 11.580, 19.913], ["M9", 17.580, 9.247], ["M9", 17.580, 14.580],
  ["M9", 17.580, 19.913], ["M9", 59.580, 9.247], ["M9", 59.580, 14.580], ["M9", 59.580, 19.913],
  ["M9", 65.580, 9.247], ["M9", 65.580, 14.580], ["M9", 65.580, 19.913], ["M9", 71.580, 9.247],
  ["M9", 71.580, 14.580], ["M9", 71.580, 19.913], ["M9", 113.580, 9.247], ["M9", 113.580, 14.580],
  ["M9", 113.580, 19.913], ["M9", 119.580, 9.247], ["M9", 119.580, 14.580], ["M9", 119.580, 19.913],
  ["M9", 125.580, 9.247], ["M9", 125.580, 14.580], ["M9", 125.580, 19.913], ["M9", 167.580, 9.247],
  ["M9", 167.580, 14.580], ["M9", 167.580, 19.913], ["M9", 173.580, 9.247], ["M9", 173.580, 14.580],
  ["M9", 173.580, 19.913], ["M9", 179.580, 9.247], ["M9", 179.580, 14.580], ["M9", 179.580, 19.913],
  ["M9", 221.580, 9.247], ["M9", 221.580, 14.580], ["M9", 221.580, 19.913], ["M9", 227.580, 9.247],
  ["M9", 227.580, 14.580], ["M9", 227.580, 19.913], ["M9", 233.580, 9.247], ["M9", 233.580, 14.580],
  ["M9", 233.580, 19.913], ["M9", 275.580, 9.247], ["M9", 275.580, 14.580], ["M9", 275.580, 19.913],
  ["M9", 281.580, 9.247], ["M9", 281.580, 14.580], ["M9", 281.580, 19.913], ["M9", 287.580, 9.247],
  ["M9", 287.580, 14.580], ["M9", 287.580, 19.913], ["M9", 29.580, 36.247], ["M9", 29.580, 41.580],
  ["M9", 29.580, 46.913], ["M9", 35.580, 36.247], ["M9", 35.580, 41.580], ["M9", 35.580, 46.913],
  ["M9", 41.580, 36.247], ["M9", 41.580, 41.580], ["M9", 41.580, 46.913], ["M9", 83.580, 36.247],
  ["M9", 83.580, 41.580], ["M9", 83.580, 46.913], ["M9", 89.580, 36.247], ["M9", 89.580, 41.580],
  ["M9", 89.580, 46.913], ["M9", 95.580, 36.247], ["M9", 95.580, 41.580], ["M9", 95.580, 46.913],
  ["M9", 137.580, 36.247], ["M9", 137.580, 41.580], ["M9", 137.580, 46.913], ["M9", 143.580, 36.247],
  ["M9", 143.580, 41.580], ["M9", 143.580, 46.913], ["M9", 149.580, 36.247], ["M9", 149.580, 41.580],
  ["M9", 149.580, 46.913], ["M9", 191.580, 36.247], ["M9", 191.580, 41.580], ["M9", 191.580, 46.913],
  ["M9", 197.580, 36.247], ["M9", 197.580, 41.580], ["M9", 197.580, 46.913], ["M9", 203.580, 36.247],
  ["M9", 203.580, 41.580], ["M9", 203.580, 46.913], ["M9", 245.580, 36.247], ["M9", 245.580, 41.580],
  ["M9", 245.580, 46.913], ["M9", 251.580, 36.247], ["M9", 251.580, 41.580], ["M9", 251.580, 46.913],
  ["M9", 257.580, 36.247], ["M9", 257.580, 41.580], ["M9", 257.580, 46.913], ["M9", 299.580, 36.247],
  ["M9", 299.580, 41.580], ["M9", 299.580, 46.913], ["M9", 305.580, 36.247], ["M9", 305.580, 41.580],
  ["M9", 305.580, 46.913], ["M9", 311.580, 36.247], ["M9", 311.580, 41.580], ["M9", 311.580, 46.913],
  ["M9", 5.580, 63.247], ["M9", 5.580, 68.580], ["M9", 5.580, 73.913], ["M9", 11.580, 63.247],
  ["M9", 11.580, 68.580], ["M9", 11.580, 73.913], ["M9", 17.580, 63.247], ["M9", 17.580, 68.580],
  ["M9", 17.580, 73.913], ["M9", 59.580, 63.247], ["M9", 59.580, 68.580], ["M9", 59.580, 73.913],
  ["M9", 65.580, 63.247], ["M9", 65.580, 68.580], ["M9", 65.580, 73.913], ["M9", 71.580, 63.247],
  ["M9", 71.580, 68.580], ["M9", 71.580, 73.913], ["M9", 113.580, 63.247], ["M9", 113.580, 68.580],
  ["M9", 113.580, 73.913], ["M9", 119.580, 63.247], ["M9", 119.580, 68.580], ["M9", 119.580, 73.913],
  ["M9", 125.580, 63.247], ["M9", 125.580, 68.580], ["M9", 125.580, 73.913], ["M9", 167.580, 63.247],
  ["M9", 167.580, 68.580], ["M9", 167.580, 73.913], ["M9", 173.580, 63.247], ["M9", 173.580, 68.580],
  ["M9", 173.580, 73.913], ["M9", 179.580, 63.247], ["M9", 179.580, 68.580], ["M9", 179.580, 73.913],
  ["M9", 221.580, 63.247], ["M9", 221.580, 68.580], ["M9", 221.580, 73.913], ["M9", 227.580, 63.247],
  ["M9", 227.580, 68.580], ["M9", 227.580, 73.913], ["M9", 233.580, 63.247], ["M9", 233.580, 68.580],
  ["M9", 233.580, 73.913], ["M9", 275.580, 63.247], ["M9", 275.580, 68.580], ["M9", 275.580, 73.913],
  ["M9", 281.580, 63.247], ["M9", 281.580, 68.580], ["M9", 281.580, 73.913], ["M9", 287.580, 63.247],
  ["M9", 287.580, 68.580], ["M9", 287.580, 73.913], ["M9", 29.580, 90.247], ["M9", 29.580, 95.580],
  ["M9", 29.580, 100.913], ["M9", 35.580, 90.247], ["M9", 35.580, 95.580], ["M9", 35.580, 100.913],
  ["M9", 41.580, 90.247], ["M9", 41.580, 95.580], ["M9", 41.580, 100.913], ["M9", 83.580, 90.247],
  ["M9", 83.580, 95.580], ["M9", 83.580, 100.913], ["M9", 89.580, 90.247], ["M9", 89.580, 95.580],
  ["M9", 89.580, 100.913], ["M9", 95.580, 90.247], ["M9", 95.580, 95.580], ["M9", 95.580, 100.913],
  ["M9", 137.580, 90.247], ["M9", 137.580, 95.580], ["M9", 137.580, 100.913], ["M9", 143.580, 90.247],
  ["M9", 143.580, 95.580], ["M9", 143.580, 100.913], ["M9", 149.580, 90.247], ["M9", 149.580, 95.580],
  ["M9", 149.580, 100.913], ["M9", 191.580, 90.247], ["M9", 191.580, 95.580], ["M9", 191.580, 100.913],
  ["M9", 197.580, 90.247], ["M9", 197.580, 95.580], ["M9", 197.580, 100.913], ["M9", 203.580, 90.247],
  ["M9", 203.580, 95.580], ["M9", 203.580, 100.913], ["M9", 245.580, 90.247], ["M9", 245.580, 95.580],
  ["M9", 245.580, 100.913], ["M9", 251.580, 90.247], ["M9", 251.580, 95.580], ["M9", 251.580, 100.913],
  ["M9", 257.580, 90.247], ["M9", 257.580, 95.580], ["M9", 257.580, 100.913], ["M9", 299.580, 90.247],
  ["M9", 299.580, 95.580], ["M9", 299.580, 100.913], ["M9", 305.580, 90.247], ["M9", 305.580, 95.580],
  ["M9", 305.580, 100.913], ["M9", 311.580, 90.247], ["M9", 311.580, 95.580], ["M9", 311.580, 100.913],
  ["M9", 5.580, 117.247], ["M9", 5.580, 122.580], ["M9", 5.580, 127.913], ["M9", 11.580, 117.247],
  ["M9", 11.580, 122.580], ["M9", 11.580, 127.913], ["M9", 17.580, 117.247], ["M9", 17.580, 122.580],
  ["M9", 17.580, 127.913], ["M9", 59.580, 117.247], ["M9", 59.580, 122.580], ["M9", 59.580, 127.913],
  ["M9", 65.580, 117.247], ["M9", 65.580, 122.580], ["M9", 65.580, 127.913], ["M9", 71.580, 117.247],
  ["M9", 71.580, 122.580], ["M9", 71.580, 127.913], ["M9", 113.580, 117.247], ["M9", 113.580, 122.580],
  ["M9", 113.580, 127.913], ["M9", 119.580, 117.247], ["M9", 119.580, 122.580], ["M9", 119.580, 127.913],
  ["M9", 125.580, 117.247], ["M9", 125.580, 122.580], ["M9", 125.580, 127.913], ["M9", 167.580, 117.247],
  ["M9", 167.580, 122.580], ["M9", 167.580, 127.913], ["M9", 173.580, 117.247], ["M9", 173.580, 122.580],
  ["M9", 173.580, 127.913], ["M9", 179.580, 117.247], ["M9", 179.580, 122.580], ["M9", 179.580, 127.913],
  ["M9", 221.580, 117.247], ["M9", 221.580, 122.580], ["M9", 221.580, 127.913], ["M9", 227.580, 117.247],
  ["M9", 227.580, 122.580], ["M9", 227.580, 127.913], ["M9", 233.580, 117.247], ["M9", 233.580, 122.580],
  ["M9", 233.580, 127.913], ["M9", 275.580, 117.247], ["M9", 275.580, 122.580], ["M9", 275.580, 127.913],
  ["M9", 281.580, 117.247], ["M9", 281.580, 122.580], ["M9", 281.580, 127.913], ["M9", 287.580, 117.247],
  ["M9", 287.580, 122.580], ["M9", 287.580, 127.913], ["M9", 29.580, 144.247], ["M9", 29.580, 149.580],
  ["M9", 29.580, 154.913], ["M9", 35.580, 144.247], ["M9", 35.580, 149.580], ["M9", 35.580, 154.913],
  ["M9", 41.580, 144.247], ["M9", 41.580, 149.580], ["M9", 41.580, 154.913], ["M9", 83.580, 144.247],
  ["M9", 83.580, 149.580], ["M9", 83.580, 154.913], ["M9", 89.580, 144.247], ["M9", 89.580, 149.580],
  ["M9", 89.580, 154.913], ["M9", 95.580, 144.247], ["M9", 95.580, 149.580], ["M9", 95.580, 154.913],
  ["M9", 137.580, 144.247], ["M9", 137.580, 149.580], ["M9", 137.580, 154.913], ["M9", 143.580, 144.247],
  ["M9", 143.580, 149.580], ["M9", 143.580, 154.913], ["M9", 149.580, 144.247], ["M9", 149.580, 149.580],
  ["M9", 149.580, 154.913], ["M9", 191.580, 144.247], ["M9", 191.580, 149.580], ["M9", 191.580, 154.913],
  ["M9", 197.580, 144.247], ["M9", 197.580, 149.580], ["M9", 197.580, 154.913], ["M9", 203.580, 144.247],
  ["M9", 203.580, 149.580], ["M9", 203.580, 154.913], ["M9", 245.580, 144.247], ["M9", 245.580, 149.580],
  ["M9", 245.580, 154.913], ["M9", 251.580, 144.247], ["M9", 251.580, 149.580], ["M9", 251.580, 154.913],
  ["M9", 257.580, 144.247], ["M9", 257.580, 149.580], ["M9", 257.580, 154.913], ["M9", 299.580, 144.247],
  ["M9", 299.580, 149.580], ["M9", 299.580, 154.913], ["M9", 305.580, 144.247], ["M9", 305.580, 149.580],
  ["M9", 305.580, 154.913], ["M9", 311.580, 144.247], ["M9", 311.580, 149.580], ["M9", 311.580, 154.913],
  ["M9", 5.580, 171.247], ["M9", 5.580, 176.580], ["M9", 5.580, 181.913], ["M9", 11.580, 171.247],
  ["M9", 11.580, 176.580], ["M9", 11.580, 181.913], ["M9", 17.580, 171.247], ["M9", 17.580, 176.580],
  ["M9", 17.580, 181.913], ["M9", 59.580, 171.247], ["M9", 59.580, 176.580], ["M9", 59.580, 181.913],
  ["M9", 65.580, 171.247], ["M9", 65.580, 176.580], ["M9", 65.580, 181.913], ["M9", 71.580, 171.247],
  ["M9", 71.580, 176.580], ["M9", 71.580, 181.913], ["M9", 113.580, 171.247], ["M9", 113.580, 176.580],
  ["M9", 113.580, 181.913], ["M9", 119.580, 171.247], ["M9", 119.580, 176.580], ["M9", 119.580, 181.913],
  ["M9", 125.580, 171.247], ["M9", 125.580, 176.580], ["M9", 125.580, 181.913], ["M9", 167.580, 171.247],
  ["M9", 167.580, 176.580], ["M9", 167.580, 181.913], ["M9", 173.580, 171.247], ["M9", 173.580, 176.580],
  ["M9", 173.580, 181.913], ["M9", 179.580, 171.247], ["M9", 179.580, 176.580], ["M9", 179.580, 181.913],
  ["M9", 221.580, 171.247], ["M9", 221.580, 176.580], ["M9", 221.580, 181.913], ["M9", 227.580, 171.247],
  ["M9", 227.580, 176.580], ["M9", 227.580, 181.913], ["M9", 233.580, 171.247], ["M9", 233.580, 176.580],
  ["M9", 233.580, 181.913], ["M9", 275.580, 171.247], ["M9", 275.580, 176.580], ["M9", 275.580, 181.913],
  ["M9", 281.580, 171.247], ["M9", 281.580, 176.580], ["M9", 281.580, 181.913], ["M9", 287.580, 171.247],
  ["M9", 287.580, 176.580], ["M9", 287.580, 181.913], ["M9", 29.580, 198.247], ["M9", 29.580, 203.580],
  ["M9", 29.580, 208.913], ["M9", 35.580, 198.247], ["M9", 35.580, 203.580], ["M9", 35.580, 208.913],
  ["M9", 41.580, 198.247], ["M9", 41.580, 203.580], ["M9", 41.580, 208.913], ["M9", 83.580, 198.247],
  ["M9", 83.580, 203.580], ["M9", 83.580, 208.913], ["M9", 89.580, 198.247], ["M9", 89.580, 203.580],
  ["M9", 89.580, 208.913], ["M9", 95.580, 198.247], ["M9", 95.580, 203.580], ["M9", 95.580, 208.913],
  ["M9", 137.580, 198.247], ["M9", 137.580, 203.580], ["M9", 137.580, 208.913], ["M9", 143.580, 198.247],
  ["M9", 143.580, 203.580], ["M9", 143.580, 208.913], ["M9", 149.580, 198.247], ["M9", 149.580, 203.580],
  ["M9", 149.580, 208.913], ["M9", 191.580, 198.247], ["M9", 191.580, 203.580], ["M9", 191.580, 208.913],
  ["M9", 197.580, 198.247], ["M9", 197.580, 203.580], ["M9", 197.580, 208.913], ["M9", 203.580, 198.247],
  ["M9", 203.580, 203.580], ["M9", 203.580, 208.913], ["M9", 245.580, 198.247], ["M9", 245.580, 203.580],
  ["M9", 245.580, 208.913], ["M9", 251.580, 198.247], ["M9", 251.580, 203.580], ["M9", 251.580, 208.913],
  ["M9", 257.580, 198.247], ["M9", 257.580, 203.580], ["M9", 257.580, 208.913], ["M9", 299.580, 198.247],
  ["M9", 299.580, 203.580], ["M9", 299.580, 208.913], ["M9", 305.580, 198.247], ["M9", 305.580, 203.580],
  ["M9", 305.580, 208.913], ["M9", 311.580, 198.247], ["M9", 311.580, 203.580], ["M9", 311.580, 208.913]
]
sources.VSS = [
  ["M9", 32.580, 9.247], ["M9", 32.580, 14.580], ["M9", 32.580, 19.913], ["M9", 38.580, 9.247],
  ["M9", 38.580, 14.580], ["M9", 38.580, 19.913], ["M9", 44.580, 9.247], ["M9", 44.580, 14.580],
  ["M9", 44.580, 19.913], ["M9", 86.580, 9.247], ["M9", 86.580, 14.580], ["M9", 86.580, 19.913],
  ["M9", 92.580, 9.247], ["M9", 92.580, 14.580], ["M9", 92.580, 19.913], ["M9", 98.580, 9.247],
  ["M9", 98.580, 14.580], ["M9", 98.580, 19.913], ["M9", 140.580, 9.247], ["M9", 140.580, 14.580],
  ["M9", 140.580, 19.913], ["M9", 146.580, 9.247], ["M9", 146.580, 14.580], ["M9", 146.580, 19.913],
  ["M9", 152.580, 9.247], ["M9", 152.580, 14.580], ["M9", 152.580, 19.913], ["M9", 194.580, 9.247],
  ["M9", 194.580, 14.580], ["M9", 194.580, 19.913], ["M9", 200.580, 9.247], ["M9", 200.580, 14.580],
  ["M9", 200.580, 19.913], ["M9", 206.580, 9.247], ["M9", 206.580, 14.580], ["M9", 206.580, 19.913],
  ["M9", 248.580, 9.247], ["M9", 248.580, 14.580], ["M9", 248.580, 19.913], ["M9", 254.580, 9.247],
  ["M9", 254.580, 14.580], ["M9", 254.580, 19.913], ["M9", 260.580, 9.247], ["M9", 260.580, 14.580],
  ["M9", 260.580, 19.913], ["M9", 302.580, 9.247], ["M9", 302.580, 14.580], ["M9", 302.580, 19.913],
  ["M9", 308.580, 9.247], ["M9", 308.580, 14.580], ["M9", 308.580, 19.913], ["M9", 314.580, 9.247],
  ["M9", 314.580, 14.580], ["M9", 314.580, 19.913], ["M9", 2.580, 36.247], ["M9", 2.580, 41.580],
  ["M9", 2.580, 46.913], ["M9", 8.580, 36.247], ["M9", 8.580, 41.580], ["M9", 8.580, 46.913],
  ["M9", 14.580, 36.247], ["M9", 14.580, 41.580], ["M9", 14.580, 46.913], ["M9", 56.580, 36.247],
  ["M9", 56.580, 41.580], ["M9", 56.580, 46.913], ["M9", 62.580, 36.247], ["M9", 62.580, 41.580],
  ["M9", 62.580, 46.913], ["M9", 68.580, 36.247], ["M9", 68.580, 41.580], ["M9", 68.580, 46.913],
  ["M9", 110.580, 36.247], ["M9", 110.580, 41.580], ["M9", 110.580, 46.913], ["M9", 116.580, 36.247],
  ["M9", 116.580, 41.580], ["M9", 116.580, 46.913], ["M9", 122.580, 36.247], ["M9", 122.580, 41.580],
  ["M9", 122.580, 46.913], ["M9", 164.580, 36.247], ["M9", 164.580, 41.580], ["M9", 164.580, 46.913],
  ["M9", 170.580, 36.247], ["M9", 170.580, 41.580], ["M9", 170.580, 46.913], ["M9", 176.580, 36.247],
  ["M9", 176.580, 41.580], ["M9", 176.580, 46.913], ["M9", 218.580, 36.247], ["M9", 218.580, 41.580],
  ["M9", 218.580, 46.913], ["M9", 224.580, 36.247], ["M9", 224.580, 41.580], ["M9", 224.580, 46.913],
  ["M9", 230.580, 36.247], ["M9", 230.580, 41.580], ["M9", 230.580, 46.913], ["M9", 272.580, 36.247],
  ["M9", 272.580, 41.580], ["M9", 272.580, 46.913], ["M9", 278.580, 36.247], ["M9", 278.580, 41.580],
  ["M9", 278.580, 46.913], ["M9", 284.580, 36.247], ["M9", 284.580, 41.580], ["M9", 284.580, 46.913],
  ["M9", 32.580, 63.247], ["M9", 32.580, 68.580], ["M9", 32.580, 73.913], ["M9", 38.580, 63.247],
  ["M9", 38.580, 68.580], ["M9", 38.580, 73.913], ["M9", 44.580, 63.247], ["M9", 44.580, 68.580],
  ["M9", 44.580, 73.913], ["M9", 86.580, 63.247], ["M9", 86.580, 68.580], ["M9", 86.580, 73.913],
  ["M9", 92.580, 63.247], ["M9", 92.580, 68.580], ["M9", 92.580, 73.913], ["M9", 98.580, 63.247],
  ["M9", 98.580, 68.580], ["M9", 98.580, 73.913], ["M9", 140.580, 63.247], ["M9", 140.580, 68.580],
  ["M9", 140.580, 73.913], ["M9", 146.580, 63.247], ["M9", 146.580, 68.580], ["M9", 146.580, 73.913],
  ["M9", 152.580, 63.247], ["M9", 152.580, 68.580], ["M9", 152.580, 73.913], ["M9", 194.580, 63.247],
  ["M9", 194.580, 68.580], ["M9", 194.580, 73.913], ["M9", 200.580, 63.247], ["M9", 200.580, 68.580],
  ["M9", 200.580, 73.913], ["M9", 206.580, 63.247], ["M9", 206.580, 68.580], ["M9", 206.580, 73.913],
  ["M9", 248.580, 63.247], ["M9", 248.580, 68.580], ["M9", 248.580, 73.913], ["M9", 254.580, 63.247],
  ["M9", 254.580, 68.580], ["M9", 254.580, 73.913], ["M9", 260.580, 63.247], ["M9", 260.580, 68.580],
  ["M9", 260.580, 73.913], ["M9", 302.580, 63.247], ["M9", 302.580, 68.580], ["M9", 302.580, 73.913],
  ["M9", 308.580, 63.247], ["M9", 308.580, 68.580], ["M9", 308.580, 73.913], ["M9", 314.580, 63.247],
  ["M9", 314.580, 68.580], ["M9", 314.580, 73.913], ["M9", 2.580, 90.247], ["M9", 2.580, 95.580],
  ["M9", 2.580, 100.913], ["M9", 8.580, 90.247], ["M9", 8.580, 95.580], ["M9", 8.580, 100.913],
  ["M9", 14.580, 90.247], ["M9", 14.580, 95.580], ["M9", 14.580, 100.913], ["M9", 56.580, 90.247],
  ["M9", 56.580, 95.580], ["M9", 56.580, 100.913], ["M9", 62.580, 90.247], ["M9", 62.580, 95.580],
  ["M9", 62.580, 100.913], ["M9", 68.580, 90.247], ["M9", 68.580, 95.580], ["M9", 68.580, 100.913],
  ["M9", 110.580, 90.247], ["M9", 110.580, 95.580], ["M9", 110.580, 100.913], ["M9", 116.580, 90.247],
  ["M9", 116.580, 95.580], ["M9", 116.580, 100.913], ["M9", 122.580, 90.247], ["M9", 122.580, 95.580],
  ["M9", 122.580, 100.913], ["M9", 164.580, 90.247], ["M9", 164.580, 95.580], ["M9", 164.580, 100.913],
  ["M9", 170.580, 90.247], ["M9", 170.580, 95.580], ["M9", 170.580, 100.913], ["M9", 176.580, 90.247],
  ["M9", 176.580, 95.580], ["M9", 176.580, 100.913], ["M9", 218.580, 90.247], ["M9", 218.580, 95.580],
  ["M9", 218.580, 100.913], ["M9", 224.580, 90.247], ["M9", 224.580, 95.580], ["M9", 224.580, 100.913],
  ["M9", 230.580, 90.247], ["M9", 230.580, 95.580], ["M9", 230.580, 100.913], ["M9", 272.580, 90.247],
  ["M9", 272.580, 95.580], ["M9", 272.580, 100.913], ["M9", 278.580, 90.247], ["M9", 278.580, 95.580],
  ["M9", 278.580, 100.913], ["M9", 284.580, 90.247], ["M9", 284.580, 95.580], ["M9", 284.580, 100.913],
  ["M9", 32.580, 117.247], ["M9", 32.580, 122.580], ["M9", 32.580, 127.913], ["M9", 38.580, 117.247],
  ["M9", 38.580, 122.580], ["M9", 38.580, 127.913], ["M9", 44.580, 117.247], ["M9", 44.580, 122.580],
  ["M9", 44.580, 127.913], ["M9", 86.580, 117.247], ["M9", 86.580, 122.580], ["M9", 86.580, 127.913],
  ["M9", 92.580, 117.247], ["M9", 92.580, 122.580], ["M9", 92.580, 127.913], ["M9", 98.580, 117.247],
  ["M9", 98.580, 122.580], ["M9", 98.580, 127.913], ["M9", 140.580, 117.247], ["M9", 140.580, 122.580],
  ["M9", 140.580, 127.913], ["M9", 146.580, 117.247], ["M9", 146.580, 122.580], ["M9", 146.580, 127.913],
  ["M9", 152.580, 117.247], ["M9", 152.580, 122.580], ["M9", 152.580, 127.913], ["M9", 194.580, 117.247],
  ["M9", 194.580, 122.580], ["M9", 194.580, 127.913], ["M9", 200.580, 117.247], ["M9", 200.580, 122.580],
  ["M9", 200.580, 127.913], ["M9", 206.580, 117.247], ["M9", 206.580, 122.580], ["M9", 206.580, 127.913],
  ["M9", 248.580, 117.247], ["M9", 248.580, 122.580], ["M9", 248.580, 127.913], ["M9", 254.580, 117.247],
  ["M9", 254.580, 122.580], ["M9", 254.580, 127.913], ["M9", 260.580, 117.247], ["M9", 260.580, 122.580],
  ["M9", 260.580, 127.913], ["M9", 302.580, 117.247], ["M9", 302.580, 122.580], ["M9", 302.580, 127.913],
  ["M9", 308.580, 117.247], ["M9", 308.580, 122.580], ["M9", 308.580, 127.913], ["M9", 314.580, 117.247],
  ["M9", 314.580, 122.580], ["M9", 314.580, 127.913], ["M9", 2.580, 144.247], ["M9", 2.580, 149.580],
  ["M9", 2.580, 154.913], ["M9", 8.580, 144.247], ["M9", 8.580, 149.580], ["M9", 8.580, 154.913],
  ["M9", 14.580, 144.247], ["M9", 14.580, 149.580], ["M9", 14.580, 154.913], ["M9", 56.580, 144.247],
  ["M9", 56.580, 149.580], ["M9", 56.580, 154.913], ["M9", 62.580, 144.247], ["M9", 62.580, 149.580],
  ["M9", 62.580, 154.913], ["M9", 68.580, 144.247], ["M9", 68.580, 149.580], ["M9", 68.580, 154.913],
  ["M9", 110.580, 144.247], ["M9", 110.580, 149.580], ["M9", 110.580, 154.913], ["M9", 116.580, 144.247],
  ["M9", 116.580, 149.580], ["M9", 116.580, 154.913], ["M9", 122.580, 144.247], ["M9", 122.580, 149.580],
  ["M9", 122.580, 154.913], ["M9", 164.580, 144.247], ["M9", 164.580, 149.580], ["M9", 164.580, 154.913],
  ["M9", 170.580, 144.247], ["M9", 170.580, 149.580], ["M9", 170.580, 154.913], ["M9", 176.580, 144.247],
  ["M9", 176.580, 149.580], ["M9", 176.580, 154.913], ["M9", 218.580, 144.247], ["M9", 218.580, 149.580],
  ["M9", 218.580, 154.913], ["M9", 224.580, 144.247], ["M9", 224.580, 149.580], ["M9", 224.580, 154.913],
  ["M9", 230.580, 144.247], ["M9", 230.580, 149.580], ["M9", 230.580, 154.913], ["M9", 272.580, 144.247],
  ["M9", 272.580, 149.580], ["M9", 272.580, 154.913], ["M9", 278.580, 144.247], ["M9", 278.580, 149.580],
  ["M9", 278.580, 154.913], ["M9", 284.580, 144.247], ["M9", 284.580, 149.580], ["M9", 284.580, 154.913],
  ["M9", 32.580, 171.247], ["M9", 32.580, 176.580], ["M9", 32.580, 181.913], ["M9", 38.580, 171.247],
  ["M9", 38.580, 176.580], ["M9", 38.580, 181.913], ["M9", 44.580, 171.247], ["M9", 44.580, 176.580],
  ["M9", 44.580, 181.913], ["M9", 86.580, 171.247], ["M9", 86.580, 176.580], ["M9", 86.580, 181.913],
  ["M9", 92.580, 171.247], ["M9", 92.580, 176.580], ["M9", 92.580, 181.913], ["M9", 98.580, 171.247],
  ["M9", 98.580, 176.580], ["M9", 98.580, 181.913], ["M9", 140.580, 171.247], ["M9", 140.580, 176.580],
  ["M9", 140.580, 181.913], ["M9", 146.580, 171.247], ["M9", 146.580, 176.580], ["M9", 146.580, 181.913],
  ["M9", 152.580, 171.247], ["M9", 152.580, 176.580], ["M9", 152.580, 181.913], ["M9", 194.580, 171.247],
  ["M9", 194.580, 176.580], ["M9", 194.580, 181.913], ["M9", 200.580, 171.247], ["M9", 200.580, 176.580],
  ["M9", 200.580, 181.913], ["M9", 206.580, 171.247], ["M9", 206.580, 176.580], ["M9", 206.580, 181.913],
  ["M9", 248.580, 171.247], ["M9", 248.580, 176.580], ["M9", 248.580, 181.913], ["M9", 254.580, 171.247],
  ["M9", 254.580, 176.580], ["M9", 254.580, 181.913], ["M9", 260.580, 171.247], ["M9", 260.580, 176.580],
  ["M9", 260.580, 181.913], ["M9", 302.580, 171.247], ["M9", 302.580, 176.580], ["M9", 302.580, 181.913],
  ["M9", 308.580, 171.247], ["M9", 308.580, 176.580], ["M9", 308.580, 181.913], ["M9", 314.580, 171.247],
  ["M9", 314.580, 176.580], ["M9", 314.580, 181.913], ["M9", 2.580, 198.247], ["M9", 2.580, 203.580],
  ["M9", 2.580, 208.913], ["M9", 8.580, 198.247], ["M9", 8.580, 203.580], ["M9", 8.580, 208.913],
  ["M9", 14.580, 198.247], ["M9", 14.580, 203.580], ["M9", 14.580, 208.913], ["M9", 56.580, 198.247],
  ["M9", 56.580, 203.580], ["M9", 56.580, 208.913], ["M9", 62.580, 198.247], ["M9", 62.580, 203.580],
  ["M9", 62.580, 208.913], ["M9", 68.580, 198.247], ["M9", 68.580, 203.580], ["M9", 68.580, 208.913],
  ["M9", 110.580, 198.247], ["M9", 110.580, 203.580], ["M9", 110.580, 208.913], ["M9", 116.580, 198.247],
  ["M9", 116.580, 203.580], ["M9", 116.580, 208.913], ["M9", 122.580, 198.247], ["M9", 122.580, 203.580],
  ["M9", 122.580, 208.913], ["M9", 164.580, 198.247], ["M9", 164.580, 203.580], ["M9", 164.580, 208.913],
  ["M9", 170.580, 198.247], ["M9", 170.580, 203.580], ["M9", 170.580, 208.913], ["M9", 176.580, 198.247],
  ["M9", 176.580, 203.580], ["M9", 176.580, 208.913], ["M9", 218.580, 198.247], ["M9", 218.580, 203.580],
  ["M9", 218.580, 208.913], ["M9", 224.580, 198.247], ["M9", 224.580, 203.580], ["M9", 224.580, 208.913],
  ["M9", 230.580, 198.247], ["M9", 230.580, 203.580], ["M9", 230.580, 208.913], ["M9", 272.580, 198.247],
  ["M9", 272.580, 203.580], ["M9", 272.580, 208.913], ["M9", 278.580, 198.247], ["M9", 278.580, 203.580],
  ["M9", 278.580, 208.913], ["M9", 284.580, 198.247], ["M9", 284.580, 203.580], ["M9", 284.580, 208.913]
]
