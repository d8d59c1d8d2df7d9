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
# interface, section 9.4). The request register samples it too, so that no
# configuration push is raised in those edges. A metastable request is
# taken by the core through its own synchronizer, and the fields under it
# do not sample the pin.
[[crossing]]
scheme = "other"
from   = ["apb_rst_n"]
to     = ["u_spine.u_apb.apb_prdata", "u_spine.u_apb.apb_pready", "u_spine.u_apb.apb_pslverr"]
reason = "the raw APB reset blocks every answer, because the master abandons its transfer when the pin falls, three edges before the synchronized reset arrives"

# Bound of the entry below: after rst_n rises, the core leaves reset at the
# fifth clk edge at the earliest (three synchronizer stages, the spine's
# reset register and in_reset), and the register file raises its first push
# at the fifth apb_clk edge after that at the earliest (two synchronizer
# stages, two hold edges and the request register), so 24 ns after the rise
# at the earliest. The SDC bounds the pin's path to the request register at
# 1 ns, so a fall less than 23 clk cycles after the rise blocks the push at
# every phase of the two clocks.
[[crossing]]
scheme = "other"
from   = ["apb_rst_n"]
to     = ["u_spine.u_apb.request"]
reason = "the raw APB reset blocks a configuration push in the edges before the synchronized reset arrives, so that an APB reset falling less than 23 clk cycles after rst_n rises makes the reload wait and take the reset values (Kewanee-ROP interface, section 9.4)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points under the bump pads on the M9 straps, three along each strap
# under a 16 um pad, on a 27 um array of alternating VDD and VSS bumps
# centred on the die. pdn.tcl writes the same list into the build folder.
[power]
sources.VDD = [
  ["M9", 11.580, 6.547], ["M9", 11.580, 11.880], ["M9", 11.580, 17.213], ["M9", 17.580, 6.547],
  ["M9", 17.580, 11.880], ["M9", 17.580, 17.213], ["M9", 23.580, 6.547], ["M9", 23.580, 11.880],
  ["M9", 23.580, 17.213], ["M9", 65.580, 6.547], ["M9", 65.580, 11.880], ["M9", 65.580, 17.213],
  ["M9", 71.580, 6.547], ["M9", 71.580, 11.880], ["M9", 71.580, 17.213], ["M9", 77.580, 6.547],
  ["M9", 77.580, 11.880], ["M9", 77.580, 17.213], ["M9", 119.580, 6.547], ["M9", 119.580, 11.880],
  ["M9", 119.580, 17.213], ["M9", 125.580, 6.547], ["M9", 125.580, 11.880], ["M9", 125.580, 17.213],
  ["M9", 131.580, 6.547], ["M9", 131.580, 11.880], ["M9", 131.580, 17.213], ["M9", 173.580, 6.547],
  ["M9", 173.580, 11.880], ["M9", 173.580, 17.213], ["M9", 179.580, 6.547], ["M9", 179.580, 11.880],
  ["M9", 179.580, 17.213], ["M9", 185.580, 6.547], ["M9", 185.580, 11.880], ["M9", 185.580, 17.213],
  ["M9", 227.580, 6.547], ["M9", 227.580, 11.880], ["M9", 227.580, 17.213], ["M9", 233.580, 6.547],
  ["M9", 233.580, 11.880], ["M9", 233.580, 17.213], ["M9", 239.580, 6.547], ["M9", 239.580, 11.880],
  ["M9", 239.580, 17.213], ["M9", 281.580, 6.547], ["M9", 281.580, 11.880], ["M9", 281.580, 17.213],
  ["M9", 287.580, 6.547], ["M9", 287.580, 11.880], ["M9", 287.580, 17.213], ["M9", 293.580, 6.547],
  ["M9", 293.580, 11.880], ["M9", 293.580, 17.213], ["M9", 35.580, 33.547], ["M9", 35.580, 38.880],
  ["M9", 35.580, 44.213], ["M9", 41.580, 33.547], ["M9", 41.580, 38.880], ["M9", 41.580, 44.213],
  ["M9", 47.580, 33.547], ["M9", 47.580, 38.880], ["M9", 47.580, 44.213], ["M9", 89.580, 33.547],
  ["M9", 89.580, 38.880], ["M9", 89.580, 44.213], ["M9", 95.580, 33.547], ["M9", 95.580, 38.880],
  ["M9", 95.580, 44.213], ["M9", 101.580, 33.547], ["M9", 101.580, 38.880], ["M9", 101.580, 44.213],
  ["M9", 143.580, 33.547], ["M9", 143.580, 38.880], ["M9", 143.580, 44.213], ["M9", 149.580, 33.547],
  ["M9", 149.580, 38.880], ["M9", 149.580, 44.213], ["M9", 155.580, 33.547], ["M9", 155.580, 38.880],
  ["M9", 155.580, 44.213], ["M9", 197.580, 33.547], ["M9", 197.580, 38.880], ["M9", 197.580, 44.213],
  ["M9", 203.580, 33.547], ["M9", 203.580, 38.880], ["M9", 203.580, 44.213], ["M9", 209.580, 33.547],
  ["M9", 209.580, 38.880], ["M9", 209.580, 44.213], ["M9", 251.580, 33.547], ["M9", 251.580, 38.880],
  ["M9", 251.580, 44.213], ["M9", 257.580, 33.547], ["M9", 257.580, 38.880], ["M9", 257.580, 44.213],
  ["M9", 263.580, 33.547], ["M9", 263.580, 38.880], ["M9", 263.580, 44.213], ["M9", 305.580, 33.547],
  ["M9", 305.580, 38.880], ["M9", 305.580, 44.213], ["M9", 311.580, 33.547], ["M9", 311.580, 38.880],
  ["M9", 311.580, 44.213], ["M9", 317.580, 33.547], ["M9", 317.580, 38.880], ["M9", 317.580, 44.213],
  ["M9", 11.580, 60.547], ["M9", 11.580, 65.880], ["M9", 11.580, 71.213], ["M9", 17.580, 60.547],
  ["M9", 17.580, 65.880], ["M9", 17.580, 71.213], ["M9", 23.580, 60.547], ["M9", 23.580, 65.880],
  ["M9", 23.580, 71.213], ["M9", 65.580, 60.547], ["M9", 65.580, 65.880], ["M9", 65.580, 71.213],
  ["M9", 71.580, 60.547], ["M9", 71.580, 65.880], ["M9", 71.580, 71.213], ["M9", 77.580, 60.547],
  ["M9", 77.580, 65.880], ["M9", 77.580, 71.213], ["M9", 119.580, 60.547], ["M9", 119.580, 65.880],
  ["M9", 119.580, 71.213], ["M9", 125.580, 60.547], ["M9", 125.580, 65.880], ["M9", 125.580, 71.213],
  ["M9", 131.580, 60.547], ["M9", 131.580, 65.880], ["M9", 131.580, 71.213], ["M9", 173.580, 60.547],
  ["M9", 173.580, 65.880], ["M9", 173.580, 71.213], ["M9", 179.580, 60.547], ["M9", 179.580, 65.880],
  ["M9", 179.580, 71.213], ["M9", 185.580, 60.547], ["M9", 185.580, 65.880], ["M9", 185.580, 71.213],
  ["M9", 227.580, 60.547], ["M9", 227.580, 65.880], ["M9", 227.580, 71.213], ["M9", 233.580, 60.547],
  ["M9", 233.580, 65.880], ["M9", 233.580, 71.213], ["M9", 239.580, 60.547], ["M9", 239.580, 65.880],
  ["M9", 239.580, 71.213], ["M9", 281.580, 60.547], ["M9", 281.580, 65.880], ["M9", 281.580, 71.213],
  ["M9", 287.580, 60.547], ["M9", 287.580, 65.880], ["M9", 287.580, 71.213], ["M9", 293.580, 60.547],
  ["M9", 293.580, 65.880], ["M9", 293.580, 71.213], ["M9", 35.580, 87.547], ["M9", 35.580, 92.880],
  ["M9", 35.580, 98.213], ["M9", 41.580, 87.547], ["M9", 41.580, 92.880], ["M9", 41.580, 98.213],
  ["M9", 47.580, 87.547], ["M9", 47.580, 92.880], ["M9", 47.580, 98.213], ["M9", 89.580, 87.547],
  ["M9", 89.580, 92.880], ["M9", 89.580, 98.213], ["M9", 95.580, 87.547], ["M9", 95.580, 92.880],
  ["M9", 95.580, 98.213], ["M9", 101.580, 87.547], ["M9", 101.580, 92.880], ["M9", 101.580, 98.213],
  ["M9", 143.580, 87.547], ["M9", 143.580, 92.880], ["M9", 143.580, 98.213], ["M9", 149.580, 87.547],
  ["M9", 149.580, 92.880], ["M9", 149.580, 98.213], ["M9", 155.580, 87.547], ["M9", 155.580, 92.880],
  ["M9", 155.580, 98.213], ["M9", 197.580, 87.547], ["M9", 197.580, 92.880], ["M9", 197.580, 98.213],
  ["M9", 203.580, 87.547], ["M9", 203.580, 92.880], ["M9", 203.580, 98.213], ["M9", 209.580, 87.547],
  ["M9", 209.580, 92.880], ["M9", 209.580, 98.213], ["M9", 251.580, 87.547], ["M9", 251.580, 92.880],
  ["M9", 251.580, 98.213], ["M9", 257.580, 87.547], ["M9", 257.580, 92.880], ["M9", 257.580, 98.213],
  ["M9", 263.580, 87.547], ["M9", 263.580, 92.880], ["M9", 263.580, 98.213], ["M9", 305.580, 87.547],
  ["M9", 305.580, 92.880], ["M9", 305.580, 98.213], ["M9", 311.580, 87.547], ["M9", 311.580, 92.880],
  ["M9", 311.580, 98.213], ["M9", 317.580, 87.547], ["M9", 317.580, 92.880], ["M9", 317.580, 98.213],
  ["M9", 11.580, 114.547], ["M9", 11.580, 119.880], ["M9", 11.580, 125.213], ["M9", 17.580, 114.547],
  ["M9", 17.580, 119.880], ["M9", 17.580, 125.213], ["M9", 23.580, 114.547], ["M9", 23.580, 119.880],
  ["M9", 23.580, 125.213], ["M9", 65.580, 114.547], ["M9", 65.580, 119.880], ["M9", 65.580, 125.213],
  ["M9", 71.580, 114.547], ["M9", 71.580, 119.880], ["M9", 71.580, 125.213], ["M9", 77.580, 114.547],
  ["M9", 77.580, 119.880], ["M9", 77.580, 125.213], ["M9", 119.580, 114.547], ["M9", 119.580, 119.880],
  ["M9", 119.580, 125.213], ["M9", 125.580, 114.547], ["M9", 125.580, 119.880], ["M9", 125.580, 125.213],
  ["M9", 131.580, 114.547], ["M9", 131.580, 119.880], ["M9", 131.580, 125.213], ["M9", 173.580, 114.547],
  ["M9", 173.580, 119.880], ["M9", 173.580, 125.213], ["M9", 179.580, 114.547], ["M9", 179.580, 119.880],
  ["M9", 179.580, 125.213], ["M9", 185.580, 114.547], ["M9", 185.580, 119.880], ["M9", 185.580, 125.213],
  ["M9", 227.580, 114.547], ["M9", 227.580, 119.880], ["M9", 227.580, 125.213], ["M9", 233.580, 114.547],
  ["M9", 233.580, 119.880], ["M9", 233.580, 125.213], ["M9", 239.580, 114.547], ["M9", 239.580, 119.880],
  ["M9", 239.580, 125.213], ["M9", 281.580, 114.547], ["M9", 281.580, 119.880], ["M9", 281.580, 125.213],
  ["M9", 287.580, 114.547], ["M9", 287.580, 119.880], ["M9", 287.580, 125.213], ["M9", 293.580, 114.547],
  ["M9", 293.580, 119.880], ["M9", 293.580, 125.213], ["M9", 35.580, 141.547], ["M9", 35.580, 146.880],
  ["M9", 35.580, 152.213], ["M9", 41.580, 141.547], ["M9", 41.580, 146.880], ["M9", 41.580, 152.213],
  ["M9", 47.580, 141.547], ["M9", 47.580, 146.880], ["M9", 47.580, 152.213], ["M9", 89.580, 141.547],
  ["M9", 89.580, 146.880], ["M9", 89.580, 152.213], ["M9", 95.580, 141.547], ["M9", 95.580, 146.880],
  ["M9", 95.580, 152.213], ["M9", 101.580, 141.547], ["M9", 101.580, 146.880], ["M9", 101.580, 152.213],
  ["M9", 143.580, 141.547], ["M9", 143.580, 146.880], ["M9", 143.580, 152.213], ["M9", 149.580, 141.547],
  ["M9", 149.580, 146.880], ["M9", 149.580, 152.213], ["M9", 155.580, 141.547], ["M9", 155.580, 146.880],
  ["M9", 155.580, 152.213], ["M9", 197.580, 141.547], ["M9", 197.580, 146.880], ["M9", 197.580, 152.213],
  ["M9", 203.580, 141.547], ["M9", 203.580, 146.880], ["M9", 203.580, 152.213], ["M9", 209.580, 141.547],
  ["M9", 209.580, 146.880], ["M9", 209.580, 152.213], ["M9", 251.580, 141.547], ["M9", 251.580, 146.880],
  ["M9", 251.580, 152.213], ["M9", 257.580, 141.547], ["M9", 257.580, 146.880], ["M9", 257.580, 152.213],
  ["M9", 263.580, 141.547], ["M9", 263.580, 146.880], ["M9", 263.580, 152.213], ["M9", 305.580, 141.547],
  ["M9", 305.580, 146.880], ["M9", 305.580, 152.213], ["M9", 311.580, 141.547], ["M9", 311.580, 146.880],
  ["M9", 311.580, 152.213], ["M9", 317.580, 141.547], ["M9", 317.580, 146.880], ["M9", 317.580, 152.213],
  ["M9", 11.580, 168.547], ["M9", 11.580, 173.880], ["M9", 11.580, 179.213], ["M9", 17.580, 168.547],
  ["M9", 17.580, 173.880], ["M9", 17.580, 179.213], ["M9", 23.580, 168.547], ["M9", 23.580, 173.880],
  ["M9", 23.580, 179.213], ["M9", 65.580, 168.547], ["M9", 65.580, 173.880], ["M9", 65.580, 179.213],
  ["M9", 71.580, 168.547], ["M9", 71.580, 173.880], ["M9", 71.580, 179.213], ["M9", 77.580, 168.547],
  ["M9", 77.580, 173.880], ["M9", 77.580, 179.213], ["M9", 119.580, 168.547], ["M9", 119.580, 173.880],
  ["M9", 119.580, 179.213], ["M9", 125.580, 168.547], ["M9", 125.580, 173.880], ["M9", 125.580, 179.213],
  ["M9", 131.580, 168.547], ["M9", 131.580, 173.880], ["M9", 131.580, 179.213], ["M9", 173.580, 168.547],
  ["M9", 173.580, 173.880], ["M9", 173.580, 179.213], ["M9", 179.580, 168.547], ["M9", 179.580, 173.880],
  ["M9", 179.580, 179.213], ["M9", 185.580, 168.547], ["M9", 185.580, 173.880], ["M9", 185.580, 179.213],
  ["M9", 227.580, 168.547], ["M9", 227.580, 173.880], ["M9", 227.580, 179.213], ["M9", 233.580, 168.547],
  ["M9", 233.580, 173.880], ["M9", 233.580, 179.213], ["M9", 239.580, 168.547], ["M9", 239.580, 173.880],
  ["M9", 239.580, 179.213], ["M9", 281.580, 168.547], ["M9", 281.580, 173.880], ["M9", 281.580, 179.213],
  ["M9", 287.580, 168.547], ["M9", 287.580, 173.880], ["M9", 287.580, 179.213], ["M9", 293.580, 168.547],
  ["M9", 293.580, 173.880], ["M9", 293.580, 179.213], ["M9", 35.580, 195.547], ["M9", 35.580, 200.880],
  ["M9", 35.580, 206.213], ["M9", 41.580, 195.547], ["M9", 41.580, 200.880], ["M9", 41.580, 206.213],
  ["M9", 47.580, 195.547], ["M9", 47.580, 200.880], ["M9", 47.580, 206.213], ["M9", 89.580, 195.547],
  ["M9", 89.580, 200.880], ["M9", 89.580, 206.213], ["M9", 95.580, 195.547], ["M9", 95.580, 200.880],
  ["M9", 95.580, 206.213], ["M9", 101.580, 195.547], ["M9", 101.580, 200.880], ["M9", 101.580, 206.213],
  ["M9", 143.580, 195.547], ["M9", 143.580, 200.880], ["M9", 143.580, 206.213], ["M9", 149.580, 195.547],
  ["M9", 149.580, 200.880], ["M9", 149.580, 206.213], ["M9", 155.580, 195.547], ["M9", 155.580, 200.880],
  ["M9", 155.580, 206.213], ["M9", 197.580, 195.547], ["M9", 197.580, 200.880], ["M9", 197.580, 206.213],
  ["M9", 203.580, 195.547], ["M9", 203.580, 200.880], ["M9", 203.580, 206.213], ["M9", 209.580, 195.547],
  ["M9", 209.580, 200.880], ["M9", 209.580, 206.213], ["M9", 251.580, 195.547], ["M9", 251.580, 200.880],
  ["M9", 251.580, 206.213], ["M9", 257.580, 195.547], ["M9", 257.580, 200.880], ["M9", 257.580, 206.213],
  ["M9", 263.580, 195.547], ["M9", 263.580, 200.880], ["M9", 263.580, 206.213], ["M9", 305.580, 195.547],
  ["M9", 305.580, 200.880], ["M9", 305.580, 206.213], ["M9", 311.580, 195.547], ["M9", 311.580, 200.880],
  ["M9", 311.580, 206.213], ["M9", 317.580, 195.547], ["M9", 317.580, 200.880], ["M9", 317.580, 206.213],
  ["M9", 11.580, 222.547], ["M9", 11.580, 227.880], ["M9", 11.580, 233.213], ["M9", 17.580, 222.547],
  ["M9", 17.580, 227.880], ["M9", 17.580, 233.213], ["M9", 23.580, 222.547], ["M9", 23.580, 227.880],
  ["M9", 23.580, 233.213], ["M9", 65.580, 222.547], ["M9", 65.580, 227.880], ["M9", 65.580, 233.213],
  ["M9", 71.580, 222.547], ["M9", 71.580, 227.880], ["M9", 71.580, 233.213], ["M9", 77.580, 222.547],
  ["M9", 77.580, 227.880], ["M9", 77.580, 233.213], ["M9", 119.580, 222.547], ["M9", 119.580, 227.880],
  ["M9", 119.580, 233.213], ["M9", 125.580, 222.547], ["M9", 125.580, 227.880], ["M9", 125.580, 233.213],
  ["M9", 131.580, 222.547], ["M9", 131.580, 227.880], ["M9", 131.580, 233.213], ["M9", 173.580, 222.547],
  ["M9", 173.580, 227.880], ["M9", 173.580, 233.213], ["M9", 179.580, 222.547], ["M9", 179.580, 227.880],
  ["M9", 179.580, 233.213], ["M9", 185.580, 222.547], ["M9", 185.580, 227.880], ["M9", 185.580, 233.213],
  ["M9", 227.580, 222.547], ["M9", 227.580, 227.880], ["M9", 227.580, 233.213], ["M9", 233.580, 222.547],
  ["M9", 233.580, 227.880], ["M9", 233.580, 233.213], ["M9", 239.580, 222.547], ["M9", 239.580, 227.880],
  ["M9", 239.580, 233.213], ["M9", 281.580, 222.547], ["M9", 281.580, 227.880], ["M9", 281.580, 233.213],
  ["M9", 287.580, 222.547], ["M9", 287.580, 227.880], ["M9", 287.580, 233.213], ["M9", 293.580, 222.547],
  ["M9", 293.580, 227.880], ["M9", 293.580, 233.213]
]
sources.VSS = [
  ["M9", 38.580, 6.547], ["M9", 38.580, 11.880], ["M9", 38.580, 17.213], ["M9", 44.580, 6.547],
  ["M9", 44.580, 11.880], ["M9", 44.580, 17.213], ["M9", 50.580, 6.547], ["M9", 50.580, 11.880],
  ["M9", 50.580, 17.213], ["M9", 92.580, 6.547], ["M9", 92.580, 11.880], ["M9", 92.580, 17.213],
  ["M9", 98.580, 6.547], ["M9", 98.580, 11.880], ["M9", 98.580, 17.213], ["M9", 104.580, 6.547],
  ["M9", 104.580, 11.880], ["M9", 104.580, 17.213], ["M9", 146.580, 6.547], ["M9", 146.580, 11.880],
  ["M9", 146.580, 17.213], ["M9", 152.580, 6.547], ["M9", 152.580, 11.880], ["M9", 152.580, 17.213],
  ["M9", 158.580, 6.547], ["M9", 158.580, 11.880], ["M9", 158.580, 17.213], ["M9", 200.580, 6.547],
  ["M9", 200.580, 11.880], ["M9", 200.580, 17.213], ["M9", 206.580, 6.547], ["M9", 206.580, 11.880],
  ["M9", 206.580, 17.213], ["M9", 212.580, 6.547], ["M9", 212.580, 11.880], ["M9", 212.580, 17.213],
  ["M9", 254.580, 6.547], ["M9", 254.580, 11.880], ["M9", 254.580, 17.213], ["M9", 260.580, 6.547],
  ["M9", 260.580, 11.880], ["M9", 260.580, 17.213], ["M9", 266.580, 6.547], ["M9", 266.580, 11.880],
  ["M9", 266.580, 17.213], ["M9", 308.580, 6.547], ["M9", 308.580, 11.880], ["M9", 308.580, 17.213],
  ["M9", 314.580, 6.547], ["M9", 314.580, 11.880], ["M9", 314.580, 17.213], ["M9", 320.580, 6.547],
  ["M9", 320.580, 11.880], ["M9", 320.580, 17.213], ["M9", 8.580, 33.547], ["M9", 8.580, 38.880],
  ["M9", 8.580, 44.213], ["M9", 14.580, 33.547], ["M9", 14.580, 38.880], ["M9", 14.580, 44.213],
  ["M9", 20.580, 33.547], ["M9", 20.580, 38.880], ["M9", 20.580, 44.213], ["M9", 62.580, 33.547],
  ["M9", 62.580, 38.880], ["M9", 62.580, 44.213], ["M9", 68.580, 33.547], ["M9", 68.580, 38.880],
  ["M9", 68.580, 44.213], ["M9", 74.580, 33.547], ["M9", 74.580, 38.880], ["M9", 74.580, 44.213],
  ["M9", 116.580, 33.547], ["M9", 116.580, 38.880], ["M9", 116.580, 44.213], ["M9", 122.580, 33.547],
  ["M9", 122.580, 38.880], ["M9", 122.580, 44.213], ["M9", 128.580, 33.547], ["M9", 128.580, 38.880],
  ["M9", 128.580, 44.213], ["M9", 170.580, 33.547], ["M9", 170.580, 38.880], ["M9", 170.580, 44.213],
  ["M9", 176.580, 33.547], ["M9", 176.580, 38.880], ["M9", 176.580, 44.213], ["M9", 182.580, 33.547],
  ["M9", 182.580, 38.880], ["M9", 182.580, 44.213], ["M9", 224.580, 33.547], ["M9", 224.580, 38.880],
  ["M9", 224.580, 44.213], ["M9", 230.580, 33.547], ["M9", 230.580, 38.880], ["M9", 230.580, 44.213],
  ["M9", 236.580, 33.547], ["M9", 236.580, 38.880], ["M9", 236.580, 44.213], ["M9", 278.580, 33.547],
  ["M9", 278.580, 38.880], ["M9", 278.580, 44.213], ["M9", 284.580, 33.547], ["M9", 284.580, 38.880],
  ["M9", 284.580, 44.213], ["M9", 290.580, 33.547], ["M9", 290.580, 38.880], ["M9", 290.580, 44.213],
  ["M9", 38.580, 60.547], ["M9", 38.580, 65.880], ["M9", 38.580, 71.213], ["M9", 44.580, 60.547],
  ["M9", 44.580, 65.880], ["M9", 44.580, 71.213], ["M9", 50.580, 60.547], ["M9", 50.580, 65.880],
  ["M9", 50.580, 71.213], ["M9", 92.580, 60.547], ["M9", 92.580, 65.880], ["M9", 92.580, 71.213],
  ["M9", 98.580, 60.547], ["M9", 98.580, 65.880], ["M9", 98.580, 71.213], ["M9", 104.580, 60.547],
  ["M9", 104.580, 65.880], ["M9", 104.580, 71.213], ["M9", 146.580, 60.547], ["M9", 146.580, 65.880],
  ["M9", 146.580, 71.213], ["M9", 152.580, 60.547], ["M9", 152.580, 65.880], ["M9", 152.580, 71.213],
  ["M9", 158.580, 60.547], ["M9", 158.580, 65.880], ["M9", 158.580, 71.213], ["M9", 200.580, 60.547],
  ["M9", 200.580, 65.880], ["M9", 200.580, 71.213], ["M9", 206.580, 60.547], ["M9", 206.580, 65.880],
  ["M9", 206.580, 71.213], ["M9", 212.580, 60.547], ["M9", 212.580, 65.880], ["M9", 212.580, 71.213],
  ["M9", 254.580, 60.547], ["M9", 254.580, 65.880], ["M9", 254.580, 71.213], ["M9", 260.580, 60.547],
  ["M9", 260.580, 65.880], ["M9", 260.580, 71.213], ["M9", 266.580, 60.547], ["M9", 266.580, 65.880],
  ["M9", 266.580, 71.213], ["M9", 308.580, 60.547], ["M9", 308.580, 65.880], ["M9", 308.580, 71.213],
  ["M9", 314.580, 60.547], ["M9", 314.580, 65.880], ["M9", 314.580, 71.213], ["M9", 320.580, 60.547],
  ["M9", 320.580, 65.880], ["M9", 320.580, 71.213], ["M9", 8.580, 87.547], ["M9", 8.580, 92.880],
  ["M9", 8.580, 98.213], ["M9", 14.580, 87.547], ["M9", 14.580, 92.880], ["M9", 14.580, 98.213],
  ["M9", 20.580, 87.547], ["M9", 20.580, 92.880], ["M9", 20.580, 98.213], ["M9", 62.580, 87.547],
  ["M9", 62.580, 92.880], ["M9", 62.580, 98.213], ["M9", 68.580, 87.547], ["M9", 68.580, 92.880],
  ["M9", 68.580, 98.213], ["M9", 74.580, 87.547], ["M9", 74.580, 92.880], ["M9", 74.580, 98.213],
  ["M9", 116.580, 87.547], ["M9", 116.580, 92.880], ["M9", 116.580, 98.213], ["M9", 122.580, 87.547],
  ["M9", 122.580, 92.880], ["M9", 122.580, 98.213], ["M9", 128.580, 87.547], ["M9", 128.580, 92.880],
  ["M9", 128.580, 98.213], ["M9", 170.580, 87.547], ["M9", 170.580, 92.880], ["M9", 170.580, 98.213],
  ["M9", 176.580, 87.547], ["M9", 176.580, 92.880], ["M9", 176.580, 98.213], ["M9", 182.580, 87.547],
  ["M9", 182.580, 92.880], ["M9", 182.580, 98.213], ["M9", 224.580, 87.547], ["M9", 224.580, 92.880],
  ["M9", 224.580, 98.213], ["M9", 230.580, 87.547], ["M9", 230.580, 92.880], ["M9", 230.580, 98.213],
  ["M9", 236.580, 87.547], ["M9", 236.580, 92.880], ["M9", 236.580, 98.213], ["M9", 278.580, 87.547],
  ["M9", 278.580, 92.880], ["M9", 278.580, 98.213], ["M9", 284.580, 87.547], ["M9", 284.580, 92.880],
  ["M9", 284.580, 98.213], ["M9", 290.580, 87.547], ["M9", 290.580, 92.880], ["M9", 290.580, 98.213],
  ["M9", 38.580, 114.547], ["M9", 38.580, 119.880], ["M9", 38.580, 125.213], ["M9", 44.580, 114.547],
  ["M9", 44.580, 119.880], ["M9", 44.580, 125.213], ["M9", 50.580, 114.547], ["M9", 50.580, 119.880],
  ["M9", 50.580, 125.213], ["M9", 92.580, 114.547], ["M9", 92.580, 119.880], ["M9", 92.580, 125.213],
  ["M9", 98.580, 114.547], ["M9", 98.580, 119.880], ["M9", 98.580, 125.213], ["M9", 104.580, 114.547],
  ["M9", 104.580, 119.880], ["M9", 104.580, 125.213], ["M9", 146.580, 114.547], ["M9", 146.580, 119.880],
  ["M9", 146.580, 125.213], ["M9", 152.580, 114.547], ["M9", 152.580, 119.880], ["M9", 152.580, 125.213],
  ["M9", 158.580, 114.547], ["M9", 158.580, 119.880], ["M9", 158.580, 125.213], ["M9", 200.580, 114.547],
  ["M9", 200.580, 119.880], ["M9", 200.580, 125.213], ["M9", 206.580, 114.547], ["M9", 206.580, 119.880],
  ["M9", 206.580, 125.213], ["M9", 212.580, 114.547], ["M9", 212.580, 119.880], ["M9", 212.580, 125.213],
  ["M9", 254.580, 114.547], ["M9", 254.580, 119.880], ["M9", 254.580, 125.213], ["M9", 260.580, 114.547],
  ["M9", 260.580, 119.880], ["M9", 260.580, 125.213], ["M9", 266.580, 114.547], ["M9", 266.580, 119.880],
  ["M9", 266.580, 125.213], ["M9", 308.580, 114.547], ["M9", 308.580, 119.880], ["M9", 308.580, 125.213],
  ["M9", 314.580, 114.547], ["M9", 314.580, 119.880], ["M9", 314.580, 125.213], ["M9", 320.580, 114.547],
  ["M9", 320.580, 119.880], ["M9", 320.580, 125.213], ["M9", 8.580, 141.547], ["M9", 8.580, 146.880],
  ["M9", 8.580, 152.213], ["M9", 14.580, 141.547], ["M9", 14.580, 146.880], ["M9", 14.580, 152.213],
  ["M9", 20.580, 141.547], ["M9", 20.580, 146.880], ["M9", 20.580, 152.213], ["M9", 62.580, 141.547],
  ["M9", 62.580, 146.880], ["M9", 62.580, 152.213], ["M9", 68.580, 141.547], ["M9", 68.580, 146.880],
  ["M9", 68.580, 152.213], ["M9", 74.580, 141.547], ["M9", 74.580, 146.880], ["M9", 74.580, 152.213],
  ["M9", 116.580, 141.547], ["M9", 116.580, 146.880], ["M9", 116.580, 152.213], ["M9", 122.580, 141.547],
  ["M9", 122.580, 146.880], ["M9", 122.580, 152.213], ["M9", 128.580, 141.547], ["M9", 128.580, 146.880],
  ["M9", 128.580, 152.213], ["M9", 170.580, 141.547], ["M9", 170.580, 146.880], ["M9", 170.580, 152.213],
  ["M9", 176.580, 141.547], ["M9", 176.580, 146.880], ["M9", 176.580, 152.213], ["M9", 182.580, 141.547],
  ["M9", 182.580, 146.880], ["M9", 182.580, 152.213], ["M9", 224.580, 141.547], ["M9", 224.580, 146.880],
  ["M9", 224.580, 152.213], ["M9", 230.580, 141.547], ["M9", 230.580, 146.880], ["M9", 230.580, 152.213],
  ["M9", 236.580, 141.547], ["M9", 236.580, 146.880], ["M9", 236.580, 152.213], ["M9", 278.580, 141.547],
  ["M9", 278.580, 146.880], ["M9", 278.580, 152.213], ["M9", 284.580, 141.547], ["M9", 284.580, 146.880],
  ["M9", 284.580, 152.213], ["M9", 290.580, 141.547], ["M9", 290.580, 146.880], ["M9", 290.580, 152.213],
  ["M9", 38.580, 168.547], ["M9", 38.580, 173.880], ["M9", 38.580, 179.213], ["M9", 44.580, 168.547],
  ["M9", 44.580, 173.880], ["M9", 44.580, 179.213], ["M9", 50.580, 168.547], ["M9", 50.580, 173.880],
  ["M9", 50.580, 179.213], ["M9", 92.580, 168.547], ["M9", 92.580, 173.880], ["M9", 92.580, 179.213],
  ["M9", 98.580, 168.547], ["M9", 98.580, 173.880], ["M9", 98.580, 179.213], ["M9", 104.580, 168.547],
  ["M9", 104.580, 173.880], ["M9", 104.580, 179.213], ["M9", 146.580, 168.547], ["M9", 146.580, 173.880],
  ["M9", 146.580, 179.213], ["M9", 152.580, 168.547], ["M9", 152.580, 173.880], ["M9", 152.580, 179.213],
  ["M9", 158.580, 168.547], ["M9", 158.580, 173.880], ["M9", 158.580, 179.213], ["M9", 200.580, 168.547],
  ["M9", 200.580, 173.880], ["M9", 200.580, 179.213], ["M9", 206.580, 168.547], ["M9", 206.580, 173.880],
  ["M9", 206.580, 179.213], ["M9", 212.580, 168.547], ["M9", 212.580, 173.880], ["M9", 212.580, 179.213],
  ["M9", 254.580, 168.547], ["M9", 254.580, 173.880], ["M9", 254.580, 179.213], ["M9", 260.580, 168.547],
  ["M9", 260.580, 173.880], ["M9", 260.580, 179.213], ["M9", 266.580, 168.547], ["M9", 266.580, 173.880],
  ["M9", 266.580, 179.213], ["M9", 308.580, 168.547], ["M9", 308.580, 173.880], ["M9", 308.580, 179.213],
  ["M9", 314.580, 168.547], ["M9", 314.580, 173.880], ["M9", 314.580, 179.213], ["M9", 320.580, 168.547],
  ["M9", 320.580, 173.880], ["M9", 320.580, 179.213], ["M9", 8.580, 195.547], ["M9", 8.580, 200.880],
  ["M9", 8.580, 206.213], ["M9", 14.580, 195.547], ["M9", 14.580, 200.880], ["M9", 14.580, 206.213],
  ["M9", 20.580, 195.547], ["M9", 20.580, 200.880], ["M9", 20.580, 206.213], ["M9", 62.580, 195.547],
  ["M9", 62.580, 200.880], ["M9", 62.580, 206.213], ["M9", 68.580, 195.547], ["M9", 68.580, 200.880],
  ["M9", 68.580, 206.213], ["M9", 74.580, 195.547], ["M9", 74.580, 200.880], ["M9", 74.580, 206.213],
  ["M9", 116.580, 195.547], ["M9", 116.580, 200.880], ["M9", 116.580, 206.213], ["M9", 122.580, 195.547],
  ["M9", 122.580, 200.880], ["M9", 122.580, 206.213], ["M9", 128.580, 195.547], ["M9", 128.580, 200.880],
  ["M9", 128.580, 206.213], ["M9", 170.580, 195.547], ["M9", 170.580, 200.880], ["M9", 170.580, 206.213],
  ["M9", 176.580, 195.547], ["M9", 176.580, 200.880], ["M9", 176.580, 206.213], ["M9", 182.580, 195.547],
  ["M9", 182.580, 200.880], ["M9", 182.580, 206.213], ["M9", 224.580, 195.547], ["M9", 224.580, 200.880],
  ["M9", 224.580, 206.213], ["M9", 230.580, 195.547], ["M9", 230.580, 200.880], ["M9", 230.580, 206.213],
  ["M9", 236.580, 195.547], ["M9", 236.580, 200.880], ["M9", 236.580, 206.213], ["M9", 278.580, 195.547],
  ["M9", 278.580, 200.880], ["M9", 278.580, 206.213], ["M9", 284.580, 195.547], ["M9", 284.580, 200.880],
  ["M9", 284.580, 206.213], ["M9", 290.580, 195.547], ["M9", 290.580, 200.880], ["M9", 290.580, 206.213],
  ["M9", 38.580, 222.547], ["M9", 38.580, 227.880], ["M9", 38.580, 233.213], ["M9", 44.580, 222.547],
  ["M9", 44.580, 227.880], ["M9", 44.580, 233.213], ["M9", 50.580, 222.547], ["M9", 50.580, 227.880],
  ["M9", 50.580, 233.213], ["M9", 92.580, 222.547], ["M9", 92.580, 227.880], ["M9", 92.580, 233.213],
  ["M9", 98.580, 222.547], ["M9", 98.580, 227.880], ["M9", 98.580, 233.213], ["M9", 104.580, 222.547],
  ["M9", 104.580, 227.880], ["M9", 104.580, 233.213], ["M9", 146.580, 222.547], ["M9", 146.580, 227.880],
  ["M9", 146.580, 233.213], ["M9", 152.580, 222.547], ["M9", 152.580, 227.880], ["M9", 152.580, 233.213],
  ["M9", 158.580, 222.547], ["M9", 158.580, 227.880], ["M9", 158.580, 233.213], ["M9", 200.580, 222.547],
  ["M9", 200.580, 227.880], ["M9", 200.580, 233.213], ["M9", 206.580, 222.547], ["M9", 206.580, 227.880],
  ["M9", 206.580, 233.213], ["M9", 212.580, 222.547], ["M9", 212.580, 227.880], ["M9", 212.580, 233.213],
  ["M9", 254.580, 222.547], ["M9", 254.580, 227.880], ["M9", 254.580, 233.213], ["M9", 260.580, 222.547],
  ["M9", 260.580, 227.880], ["M9", 260.580, 233.213], ["M9", 266.580, 222.547], ["M9", 266.580, 227.880],
  ["M9", 266.580, 233.213], ["M9", 308.580, 222.547], ["M9", 308.580, 227.880], ["M9", 308.580, 233.213],
  ["M9", 314.580, 222.547], ["M9", 314.580, 227.880], ["M9", 314.580, 233.213], ["M9", 320.580, 222.547],
  ["M9", 320.580, 227.880], ["M9", 320.580, 233.213]
]
