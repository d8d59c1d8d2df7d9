# kewanee_rop: the top level of Kewanee-ROP, spine and four slices
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the spine's planned 15,000

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings between apb_clk and clk, and the reset inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "shd_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

[[goal]]
figure = "bench_flush_cycles"
max = 256

# Frozen outline: four slices at 54% starting utilization (4 x 13,480 um2),
# the spine's cells at 54% (about 5,000 um2), 6 um pair channels and 3 um
# edge margins (about 4,900 um2), and 10% for the pin strips and the spine's
# wide buses. A 30 um spine strip gives about 313.6 x 218.2 um (1.44:1).
[[goal]]
figure = "die_area_um2"
max = 70000
