# Heidelberg-MBD compact derivative, power-recovered, flat block: the specification's limits
# with the derivative's outline
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# corners: slow_1p08V_125C (setup and hold), fast_1p32V_m40C (hold), typ_1p20V_25C
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Gray pointer paths: 2 ns, clock latency excluded; no crossing bound may be longer
[timing]
max_delay_ns = 2.0

# functional clocks; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.244]

[[timing.clock]]
name = "clk_s6"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_eb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift: one clock for every domain
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west, AXI4-Stream from the MAC
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# east, E-band framer
[[timing.port]]
name = "eb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# east, sub-6 framer
[[timing.port]]
name = "s6_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# south, register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# every port, clocks included: an on-chip neighbour's drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained ingress rate with 256-byte packets, in words per 1000 core cycles
[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 1000

# outline of the compact derivative, fixed by the chip: die 2355.84 x 1474.20 um (core 2336.64 x
# 1451.52 um, 384 rows), 85% of the 1.x die
[[goal]]
figure = "die_area_um2"
min = 3472979
max = 3472980
