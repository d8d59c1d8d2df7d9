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
  ["M9", 17.580, 9.247], ["M9", 17.580, 14.580], ["M9", 17.580, 19.913], ["M9", 23.580, 9.247],
  ["M9", 23.580, 14.580], ["M9", 23.580, 19.913], ["M9", 71.580, 9.247], ["M9", 71.580, 14.580],
  ["M9", 71.580, 19.913], ["M9", 77.580, 9.247], ["M9", 77.580, 14.580], ["M9", 77.580, 19.913],
  ["M9", 125.580, 9.247], ["M9", 125.580, 14.580], ["M9", 125.580, 19.913], ["M9", 131.580, 9.247],
  ["M9", 131.580, 14.580], ["M9", 131.580, 19.913], ["M9", 179.580, 9.247], ["M9", 179.580, 14.580],
  ["M9", 179.580, 19.913], ["M9", 185.580, 9.247], ["M9", 185.580, 14.580], ["M9", 185.580, 19.913],
  ["M9", 233.580, 9.247], ["M9", 233.580, 14.580], ["M9", 233.580, 19.913], ["M9", 239.580, 9.247],
  ["M9", 239.580, 14.580], ["M9", 239.580, 19.913], ["M9", 287.580, 9.247], ["M9", 287.580, 14.580],
  ["M9", 287.580, 19.913], ["M9", 293.580, 9.247], ["M9", 293.580, 14.580], ["M9", 293.580, 19.913],
  ["M9", 41.580, 36.247], ["M9", 41.580, 41.580], ["M9", 41.580, 46.913], ["M9", 47.580, 36.247],
  ["M9", 47.580, 41.580], ["M9", 47.580, 46.913], ["M9", 53.580, 36.247], ["M9", 53.580, 41.580],
  ["M9", 53.580, 46.913], ["M9", 95.580, 36.247], ["M9", 95.580, 41.580], ["M9", 95.580, 46.913],
  ["M9", 101.580, 36.247], ["M9", 101.580, 41.580], ["M9", 101.580, 46.913], ["M9", 107.580, 36.247],
  ["M9", 107.580, 41.580], ["M9", 107.580, 46.913], ["M9", 149.580, 36.247], ["M9", 149.580, 41.580],
  ["M9", 149.580, 46.913], ["M9", 155.580, 36.247], ["M9", 155.580, 41.580], ["M9", 155.580, 46.913],
  ["M9", 161.580, 36.247], ["M9", 161.580, 41.580], ["M9", 161.580, 46.913], ["M9", 203.580, 36.247],
  ["M9", 203.580, 41.580], ["M9", 203.580, 46.913], ["M9", 209.580, 36.247], ["M9", 209.580, 41.580],
  ["M9", 209.580, 46.913], ["M9", 215.580, 36.247], ["M9", 215.580, 41.580], ["M9", 215.580, 46.913],
  ["M9", 257.580, 36.247], ["M9", 257.580, 41.580], ["M9", 257.580, 46.913], ["M9", 263.580, 36.247],
  ["M9", 263.580, 41.580], ["M9", 263.580, 46.913], ["M9", 269.580, 36.247], ["M9", 269.580, 41.580],
  ["M9", 269.580, 46.913], ["M9", 17.580, 63.247], ["M9", 17.580, 68.580], ["M9", 17.580, 73.913],
  ["M9", 23.580, 63.247], ["M9", 23.580, 68.580], ["M9", 23.580, 73.913], ["M9", 71.580, 63.247],
  ["M9", 71.580, 68.580], ["M9", 71.580, 73.913], ["M9", 77.580, 63.247], ["M9", 77.580, 68.580],
  ["M9", 77.580, 73.913], ["M9", 125.580, 63.247], ["M9", 125.580, 68.580], ["M9", 125.580, 73.913],
  ["M9", 131.580, 63.247], ["M9", 131.580, 68.580], ["M9", 131.580, 73.913], ["M9", 179.580, 63.247],
  ["M9", 179.580, 68.580], ["M9", 179.580, 73.913], ["M9", 185.580, 63.247], ["M9", 185.580, 68.580],
  ["M9", 185.580, 73.913], ["M9", 233.580, 63.247], ["M9", 233.580, 68.580], ["M9", 233.580, 73.913],
  ["M9", 239.580, 63.247], ["M9", 239.580, 68.580], ["M9", 239.580, 73.913], ["M9", 287.580, 63.247],
  ["M9", 287.580, 68.580], ["M9", 287.580, 73.913], ["M9", 293.580, 63.247], ["M9", 293.580, 68.580],
  ["M9", 293.580, 73.913], ["M9", 41.580, 90.247], ["M9", 41.580, 95.580], ["M9", 41.580, 100.913],
  ["M9", 47.580, 90.247], ["M9", 47.580, 95.580], ["M9", 47.580, 100.913], ["M9", 53.580, 90.247],
  ["M9", 53.580, 95.580], ["M9", 53.580, 100.913], ["M9", 95.580, 90.247], ["M9", 95.580, 95.580],
  ["M9", 95.580, 100.913], ["M9", 101.580, 90.247], ["M9", 101.580, 95.580], ["M9", 101.580, 100.913],
  ["M9", 107.580, 90.247], ["M9", 107.580, 95.580], ["M9", 107.580, 100.913], ["M9", 149.580, 90.247],
  ["M9", 149.580, 95.580], ["M9", 149.580, 100.913], ["M9", 155.580, 90.247], ["M9", 155.580, 95.580],
  ["M9", 155.580, 100.913], ["M9", 161.580, 90.247], ["M9", 161.580, 95.580], ["M9", 161.580, 100.913],
  ["M9", 203.580, 90.247], ["M9", 203.580, 95.580], ["M9", 203.580, 100.913], ["M9", 209.580, 90.247],
  ["M9", 209.580, 95.580], ["M9", 209.580, 100.913], ["M9", 215.580, 90.247], ["M9", 215.580, 95.580],
  ["M9", 215.580, 100.913], ["M9", 257.580, 90.247], ["M9", 257.580, 95.580], ["M9", 257.580, 100.913],
  ["M9", 263.580, 90.247], ["M9", 263.580, 95.580], ["M9", 263.580, 100.913], ["M9", 269.580, 90.247],
  ["M9", 269.580, 95.580], ["M9", 269.580, 100.913], ["M9", 17.580, 117.247], ["M9", 17.580, 122.580],
  ["M9", 17.580, 127.913], ["M9", 23.580, 117.247], ["M9", 23.580, 122.580], ["M9", 23.580, 127.913],
  ["M9", 71.580, 117.247], ["M9", 71.580, 122.580], ["M9", 71.580, 127.913], ["M9", 77.580, 117.247],
  ["M9", 77.580, 122.580], ["M9", 77.580, 127.913], ["M9", 125.580, 117.247], ["M9", 125.580, 122.580],
  ["M9", 125.580, 127.913], ["M9", 131.580, 117.247], ["M9", 131.580, 122.580], ["M9", 131.580, 127.913],
  ["M9", 179.580, 117.247], ["M9", 179.580, 122.580], ["M9", 179.580, 127.913], ["M9", 185.580, 117.247],
  ["M9", 185.580, 122.580], ["M9", 185.580, 127.913], ["M9", 233.580, 117.247], ["M9", 233.580, 122.580],
  ["M9", 233.580, 127.913], ["M9", 239.580, 117.247], ["M9", 239.580, 122.580], ["M9", 239.580, 127.913],
  ["M9", 287.580, 117.247], ["M9", 287.580, 122.580], ["M9", 287.580, 127.913], ["M9", 293.580, 117.247],
  ["M9", 293.580, 122.580], ["M9", 293.580, 127.913], ["M9", 41.580, 144.247], ["M9", 41.580, 149.580],
  ["M9", 41.580, 154.913], ["M9", 47.580, 144.247], ["M9", 47.580, 149.580], ["M9", 47.580, 154.913],
  ["M9", 53.580, 144.247], ["M9", 53.580, 149.580], ["M9", 53.580, 154.913], ["M9", 95.580, 144.247],
  ["M9", 95.580, 149.580], ["M9", 95.580, 154.913], ["M9", 101.580, 144.247], ["M9", 101.580, 149.580],
  ["M9", 101.580, 154.913], ["M9", 107.580, 144.247], ["M9", 107.580, 149.580], ["M9", 107.580, 154.913],
  ["M9", 149.580, 144.247], ["M9", 149.580, 149.580], ["M9", 149.580, 154.913], ["M9", 155.580, 144.247],
  ["M9", 155.580, 149.580], ["M9", 155.580, 154.913], ["M9", 161.580, 144.247], ["M9", 161.580, 149.580],
  ["M9", 161.580, 154.913], ["M9", 203.580, 144.247], ["M9", 203.580, 149.580], ["M9", 203.580, 154.913],
  ["M9", 209.580, 144.247], ["M9", 209.580, 149.580], ["M9", 209.580, 154.913], ["M9", 215.580, 144.247],
  ["M9", 215.580, 149.580], ["M9", 215.580, 154.913], ["M9", 257.580, 144.247], ["M9", 257.580, 149.580],
  ["M9", 257.580, 154.913], ["M9", 263.580, 144.247], ["M9", 263.580, 149.580], ["M9", 263.580, 154.913],
  ["M9", 269.580, 144.247], ["M9", 269.580, 149.580], ["M9", 269.580, 154.913], ["M9", 17.580, 171.247],
  ["M9", 17.580, 176.580], ["M9", 17.580, 181.913], ["M9", 23.580, 171.247], ["M9", 23.580, 176.580],
  ["M9", 23.580, 181.913], ["M9", 71.580, 171.247], ["M9", 71.580, 176.580], ["M9", 71.580, 181.913],
  ["M9", 77.580, 171.247], ["M9", 77.580, 176.580], ["M9", 77.580, 181.913], ["M9", 125.580, 171.247],
  ["M9", 125.580, 176.580], ["M9", 125.580, 181.913], ["M9", 131.580, 171.247], ["M9", 131.580, 176.580],
  ["M9", 131.580, 181.913], ["M9", 179.580, 171.247], ["M9", 179.580, 176.580], ["M9", 179.580, 181.913],
  ["M9", 185.580, 171.247], ["M9", 185.580, 176.580], ["M9", 185.580, 181.913], ["M9", 233.580, 171.247],
  ["M9", 233.580, 176.580], ["M9", 233.580, 181.913], ["M9", 239.580, 171.247], ["M9", 239.580, 176.580],
  ["M9", 239.580, 181.913], ["M9", 287.580, 171.247], ["M9", 287.580, 176.580], ["M9", 287.580, 181.913],
  ["M9", 293.580, 171.247], ["M9", 293.580, 176.580], ["M9", 293.580, 181.913], ["M9", 41.580, 198.247],
  ["M9", 41.580, 203.580], ["M9", 41.580, 208.913], ["M9", 47.580, 198.247], ["M9", 47.580, 203.580],
  ["M9", 47.580, 208.913], ["M9", 53.580, 198.247], ["M9", 53.580, 203.580], ["M9", 53.580, 208.913],
  ["M9", 95.580, 198.247], ["M9", 95.580, 203.580], ["M9", 95.580, 208.913], ["M9", 101.580, 198.247],
  ["M9", 101.580, 203.580], ["M9", 101.580, 208.913], ["M9", 107.580, 198.247], ["M9", 107.580, 203.580],
  ["M9", 107.580, 208.913], ["M9", 149.580, 198.247], ["M9", 149.580, 203.580], ["M9", 149.580, 208.913],
  ["M9", 155.580, 198.247], ["M9", 155.580, 203.580], ["M9", 155.580, 208.913], ["M9", 161.580, 198.247],
  ["M9", 161.580, 203.580], ["M9", 161.580, 208.913], ["M9", 203.580, 198.247], ["M9", 203.580, 203.580],
  ["M9", 203.580, 208.913], ["M9", 209.580, 198.247], ["M9", 209.580, 203.580], ["M9", 209.580, 208.913],
  ["M9", 215.580, 198.247], ["M9", 215.580, 203.580], ["M9", 215.580, 208.913], ["M9", 257.580, 198.247],
  ["M9", 257.580, 203.580], ["M9", 257.580, 208.913], ["M9", 263.580, 198.247], ["M9", 263.580, 203.580],
  ["M9", 263.580, 208.913], ["M9", 269.580, 198.247], ["M9", 269.580, 203.580], ["M9", 269.580, 208.913]
]
sources.VSS = [
  ["M9", 44.580, 9.247], ["M9", 44.580, 14.580], ["M9", 44.580, 19.913], ["M9", 50.580, 9.247],
  ["M9", 50.580, 14.580], ["M9", 50.580, 19.913], ["M9", 98.580, 9.247], ["M9", 98.580, 14.580],
  ["M9", 98.580, 19.913], ["M9", 104.580, 9.247], ["M9", 104.580, 14.580], ["M9", 104.580, 19.913],
  ["M9", 152.580, 9.247], ["M9", 152.580, 14.580], ["M9", 152.580, 19.913], ["M9", 158.580, 9.247],
  ["M9", 158.580, 14.580], ["M9", 158.580, 19.913], ["M9", 206.580, 9.247], ["M9", 206.580, 14.580],
  ["M9", 206.580, 19.913], ["M9", 212.580, 9.247], ["M9", 212.580, 14.580], ["M9", 212.580, 19.913],
  ["M9", 260.580, 9.247], ["M9", 260.580, 14.580], ["M9", 260.580, 19.913], ["M9", 266.580, 9.247],
  ["M9", 266.580, 14.580], ["M9", 266.580, 19.913], ["M9", 14.580, 36.247], ["M9", 14.580, 41.580],
  ["M9", 14.580, 46.913], ["M9", 20.580, 36.247], ["M9", 20.580, 41.580], ["M9", 20.580, 46.913],
  ["M9", 26.580, 36.247], ["M9", 26.580, 41.580], ["M9", 26.580, 46.913], ["M9", 68.580, 36.247],
  ["M9", 68.580, 41.580], ["M9", 68.580, 46.913], ["M9", 74.580, 36.247], ["M9", 74.580, 41.580],
  ["M9", 74.580, 46.913], ["M9", 80.580, 36.247], ["M9", 80.580, 41.580], ["M9", 80.580, 46.913],
  ["M9", 122.580, 36.247], ["M9", 122.580, 41.580], ["M9", 122.580, 46.913], ["M9", 128.580, 36.247],
  ["M9", 128.580, 41.580], ["M9", 128.580, 46.913], ["M9", 134.580, 36.247], ["M9", 134.580, 41.580],
  ["M9", 134.580, 46.913], ["M9", 176.580, 36.247], ["M9", 176.580, 41.580], ["M9", 176.580, 46.913],
  ["M9", 182.580, 36.247], ["M9", 182.580, 41.580], ["M9", 182.580, 46.913], ["M9", 188.580, 36.247],
  ["M9", 188.580, 41.580], ["M9", 188.580, 46.913], ["M9", 230.580, 36.247], ["M9", 230.580, 41.580],
  ["M9", 230.580, 46.913], ["M9", 236.580, 36.247], ["M9", 236.580, 41.580], ["M9", 236.580, 46.913],
  ["M9", 242.580, 36.247], ["M9", 242.580, 41.580], ["M9", 242.580, 46.913], ["M9", 284.580, 36.247],
  ["M9", 284.580, 41.580], ["M9", 284.580, 46.913], ["M9", 290.580, 36.247], ["M9", 290.580, 41.580],
  ["M9", 290.580, 46.913], ["M9", 296.580, 36.247], ["M9", 296.580, 41.580], ["M9", 296.580, 46.913],
  ["M9", 44.580, 63.247], ["M9", 44.580, 68.580], ["M9", 44.580, 73.913], ["M9", 50.580, 63.247],
  ["M9", 50.580, 68.580], ["M9", 50.580, 73.913], ["M9", 98.580, 63.247], ["M9", 98.580, 68.580],
  ["M9", 98.580, 73.913], ["M9", 104.580, 63.247], ["M9", 104.580, 68.580], ["M9", 104.580, 73.913],
  ["M9", 152.580, 63.247], ["M9", 152.580, 68.580], ["M9", 152.580, 73.913], ["M9", 158.580, 63.247],
  ["M9", 158.580, 68.580], ["M9", 158.580, 73.913], ["M9", 206.580, 63.247], ["M9", 206.580, 68.580],
  ["M9", 206.580, 73.913], ["M9", 212.580, 63.247], ["M9", 212.580, 68.580], ["M9", 212.580, 73.913],
  ["M9", 260.580, 63.247], ["M9", 260.580, 68.580], ["M9", 260.580, 73.913], ["M9", 266.580, 63.247],
  ["M9", 266.580, 68.580], ["M9", 266.580, 73.913], ["M9", 14.580, 90.247], ["M9", 14.580, 95.580],
  ["M9", 14.580, 100.913], ["M9", 20.580, 90.247], ["M9", 20.580, 95.580], ["M9", 20.580, 100.913],
  ["M9", 26.580, 90.247], ["M9", 26.580, 95.580], ["M9", 26.580, 100.913], ["M9", 68.580, 90.247],
  ["M9", 68.580, 95.580], ["M9", 68.580, 100.913], ["M9", 74.580, 90.247], ["M9", 74.580, 95.580],
  ["M9", 74.580, 100.913], ["M9", 80.580, 90.247], ["M9", 80.580, 95.580], ["M9", 80.580, 100.913],
  ["M9", 122.580, 90.247], ["M9", 122.580, 95.580], ["M9", 122.580, 100.913], ["M9", 128.580, 90.247],
  ["M9", 128.580, 95.580], ["M9", 128.580, 100.913], ["M9", 134.580, 90.247], ["M9", 134.580, 95.580],
  ["M9", 134.580, 100.913], ["M9", 176.580, 90.247], ["M9", 176.580, 95.580], ["M9", 176.580, 100.913],
  ["M9", 182.580, 90.247], ["M9", 182.580, 95.580], ["M9", 182.580, 100.913], ["M9", 188.580, 90.247],
  ["M9", 188.580, 95.580], ["M9", 188.580, 100.913], ["M9", 230.580, 90.247], ["M9", 230.580, 95.580],
  ["M9", 230.580, 100.913], ["M9", 236.580, 90.247], ["M9", 236.580, 95.580], ["M9", 236.580, 100.913],
  ["M9", 242.580, 90.247], ["M9", 242.580, 95.580], ["M9", 242.580, 100.913], ["M9", 284.580, 90.247],
  ["M9", 284.580, 95.580], ["M9", 284.580, 100.913], ["M9", 290.580, 90.247], ["M9", 290.580, 95.580],
  ["M9", 290.580, 100.913], ["M9", 296.580, 90.247], ["M9", 296.580, 95.580], ["M9", 296.580, 100.913],
  ["M9", 44.580, 117.247], ["M9", 44.580, 122.580], ["M9", 44.580, 127.913], ["M9", 50.580, 117.247],
  ["M9", 50.580, 122.580], ["M9", 50.580, 127.913], ["M9", 98.580, 117.247], ["M9", 98.580, 122.580],
  ["M9", 98.580, 127.913], ["M9", 104.580, 117.247], ["M9", 104.580, 122.580], ["M9", 104.580, 127.913],
  ["M9", 152.580, 117.247], ["M9", 152.580, 122.580], ["M9", 152.580, 127.913], ["M9", 158.580, 117.247],
  ["M9", 158.580, 122.580], ["M9", 158.580, 127.913], ["M9", 206.580, 117.247], ["M9", 206.580, 122.580],
  ["M9", 206.580, 127.913], ["M9", 212.580, 117.247], ["M9", 212.580, 122.580], ["M9", 212.580, 127.913],
  ["M9", 260.580, 117.247], ["M9", 260.580, 122.580], ["M9", 260.580, 127.913], ["M9", 266.580, 117.247],
  ["M9", 266.580, 122.580], ["M9", 266.580, 127.913], ["M9", 14.580, 144.247], ["M9", 14.580, 149.580],
  ["M9", 14.580, 154.913], ["M9", 20.580, 144.247], ["M9", 20.580, 149.580], ["M9", 20.580, 154.913],
  ["M9", 26.580, 144.247], ["M9", 26.580, 149.580], ["M9", 26.580, 154.913], ["M9", 68.580, 144.247],
  ["M9", 68.580, 149.580], ["M9", 68.580, 154.913], ["M9", 74.580, 144.247], ["M9", 74.580, 149.580],
  ["M9", 74.580, 154.913], ["M9", 80.580, 144.247], ["M9", 80.580, 149.580], ["M9", 80.580, 154.913],
  ["M9", 122.580, 144.247], ["M9", 122.580, 149.580], ["M9", 122.580, 154.913], ["M9", 128.580, 144.247],
  ["M9", 128.580, 149.580], ["M9", 128.580, 154.913], ["M9", 134.580, 144.247], ["M9", 134.580, 149.580],
  ["M9", 134.580, 154.913], ["M9", 176.580, 144.247], ["M9", 176.580, 149.580], ["M9", 176.580, 154.913],
  ["M9", 182.580, 144.247], ["M9", 182.580, 149.580], ["M9", 182.580, 154.913], ["M9", 188.580, 144.247],
  ["M9", 188.580, 149.580], ["M9", 188.580, 154.913], ["M9", 230.580, 144.247], ["M9", 230.580, 149.580],
  ["M9", 230.580, 154.913], ["M9", 236.580, 144.247], ["M9", 236.580, 149.580], ["M9", 236.580, 154.913],
  ["M9", 242.580, 144.247], ["M9", 242.580, 149.580], ["M9", 242.580, 154.913], ["M9", 284.580, 144.247],
  ["M9", 284.580, 149.580], ["M9", 284.580, 154.913], ["M9", 290.580, 144.247], ["M9", 290.580, 149.580],
  ["M9", 290.580, 154.913], ["M9", 296.580, 144.247], ["M9", 296.580, 149.580], ["M9", 296.580, 154.913],
  ["M9", 44.580, 171.247], ["M9", 44.580, 176.580], ["M9", 44.580, 181.913], ["M9", 50.580, 171.247],
  ["M9", 50.580, 176.580], ["M9", 50.580, 181.913], ["M9", 98.580, 171.247], ["M9", 98.580, 176.580],
  ["M9", 98.580, 181.913], ["M9", 104.580, 171.247], ["M9", 104.580, 176.580], ["M9", 104.580, 181.913],
  ["M9", 152.580, 171.247], ["M9", 152.580, 176.580], ["M9", 152.580, 181.913], ["M9", 158.580, 171.247],
  ["M9", 158.580, 176.580], ["M9", 158.580, 181.913], ["M9", 206.580, 171.247], ["M9", 206.580, 176.580],
  ["M9", 206.580, 181.913], ["M9", 212.580, 171.247], ["M9", 212.580, 176.580], ["M9", 212.580, 181.913],
  ["M9", 260.580, 171.247], ["M9", 260.580, 176.580], ["M9", 260.580, 181.913], ["M9", 266.580, 171.247],
  ["M9", 266.580, 176.580], ["M9", 266.580, 181.913], ["M9", 14.580, 198.247], ["M9", 14.580, 203.580],
  ["M9", 14.580, 208.913], ["M9", 20.580, 198.247], ["M9", 20.580, 203.580], ["M9", 20.580, 208.913],
  ["M9", 26.580, 198.247], ["M9", 26.580, 203.580], ["M9", 26.580, 208.913], ["M9", 68.580, 198.247],
  ["M9", 68.580, 203.580], ["M9", 68.580, 208.913], ["M9", 74.580, 198.247], ["M9", 74.580, 203.580],
  ["M9", 74.580, 208.913], ["M9", 80.580, 198.247], ["M9", 80.580, 203.580], ["M9", 80.580, 208.913],
  ["M9", 122.580, 198.247], ["M9", 122.580, 203.580], ["M9", 122.580, 208.913], ["M9", 128.580, 198.247],
  ["M9", 128.580, 203.580], ["M9", 128.580, 208.913], ["M9", 134.580, 198.247], ["M9", 134.580, 203.580],
  ["M9", 134.580, 208.913], ["M9", 176.580, 198.247], ["M9", 176.580, 203.580], ["M9", 176.580, 208.913],
  ["M9", 182.580, 198.247], ["M9", 182.580, 203.580], ["M9", 182.580, 208.913], ["M9", 188.580, 198.247],
  ["M9", 188.580, 203.580], ["M9", 188.580, 208.913], ["M9", 230.580, 198.247], ["M9", 230.580, 203.580],
  ["M9", 230.580, 208.913], ["M9", 236.580, 198.247], ["M9", 236.580, 203.580], ["M9", 236.580, 208.913],
  ["M9", 242.580, 198.247], ["M9", 242.580, 203.580], ["M9", 242.580, 208.913], ["M9", 284.580, 198.247],
  ["M9", 284.580, 203.580], ["M9", 284.580, 208.913], ["M9", 290.580, 198.247], ["M9", 290.580, 203.580],
  ["M9", 290.580, 208.913], ["M9", 296.580, 198.247], ["M9", 296.580, 203.580], ["M9", 296.580, 208.913]
]
