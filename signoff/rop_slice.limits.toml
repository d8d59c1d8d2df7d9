# rop_slice: the hardened partition of Kewanee-ROP, four placed copies
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 0.5              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M5"               # partitions use M1 to M5, the top M6 and above
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Frozen outline: the synthesized cells and macros (6,851 um2 at the freeze
# netlist) at 54% starting utilization of the core, with the core margins,
# about 13,480 um2 (for example 138.7 x 97.2 um).
[[goal]]
figure = "die_area_um2"
max = 14000
