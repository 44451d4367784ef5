# Petrolina-VBI sign-off limits, from the requirements.
# One level, the whole chip, laid out flat.
# Modes: func_a (core_clk from clk_a), func_b (core_clk from clk_b), shift (scan shift, every flop on spi_clk).
kind = "block"
kit = "ihp-sg13g2"
cells = 200000                  # ceiling, twice the estimate of about 100,000 cells

[limits]
ir_drop_pct = 3                 # static IR drop per rail

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid and ring

[decks]
density = true                  # full chip, filled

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

# Clocks: setup uncertainty 3 % of each period, hold uncertainty 50 ps.
# The first entry that matches a clock binds, so each period names its modes.
[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b"]
period_ns = 6.666               # 150 MHz
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b"]
period_ns = 8.333               # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_a"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_b"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["up_clk", "up_tx_clk"]
modes = ["func_a", "func_b"]
period_ns = 10.0                # 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func_a", "func_b", "shift"]
period_ns = 40.0                # 25 MHz, clocks every flop in shift
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 1.20]   # every clock in shift runs at 25 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.20]

# Ports: specific entries first. The last entry covers SPI, fault and test pins, and every port in shift.
[[timing.port]]
name = ["up_rx_d*", "up_rx_v"]
modes = ["func_a", "func_b"]
input_ns = [1.0, 4.5]           # changes no sooner than 1.0 ns, settles no later than 4.5 ns after up_clk rises at the pins
against = "pin"

[[timing.port]]
name = ["up_tx_d*", "up_tx_v"]
modes = ["func_a", "func_b"]
output_ns = [-1.0, 4.0]         # against the forwarded clock up_tx_clk
load_ff = 10000.0

[[timing.port]]
name = ["lnk_tx*"]
modes = ["func_a"]
output_ns = [0.0, -5.334]       # clock-to-out at most 12 ns from the clock pad, 6.666 - 12
against = "pin"
load_ff = 10000.0

[[timing.port]]
name = ["lnk_tx*"]
modes = ["func_b"]
output_ns = [0.0, -3.667]       # 8.333 - 12
against = "pin"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]         # SPI, 40 % input delay of its period
output_pct = [0.0, 50.0]        # SPI, 50 % output delay of its period
load_ff = 10000.0               # board loads up to 10 pF

[[goal]]
figure = "die_area_um2"
max = 6900000.0                 # the outline at RTL freeze: the frozen netlist's 1.127 mm2 of cells after the scan
                                # swap and 1.268 mm2 of macros at 62 % starting utilization need a 3.863 mm2 core
                                # (1965.5 um square); with 330 um from the die edge to the core on each side the die
                                # is 2625.5 um square, 6.893 mm2. Within the requirements' 7 mm2.

[[goal]]
figure = "die_squareness_um"
value = "die_width_um - die_height_um"
min = 0.0
max = 0.0                       # square die

[[goal]]
figure = "macro_area_um2"
min = 1268000.0                 # all 14 macros, 11 x 256x64, 1 x 64x64, 2 x two-port 256x32

[[goal]]
figure = "bench_cycle_a_ns"
max = 50000.0                   # receipt, distribution, replies, one retry and status return in the 50 us cycle, mode A

[[goal]]
figure = "bench_cycle_b_ns"
max = 50000.0                   # the same in mode B

[[goal]]
figure = "bench_max_status_latency_cycles"
max = 12.0                      # status frame from CRC-good to written in the status bank, without contention
