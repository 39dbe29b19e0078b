# Iksano-ROI: the specification's limits for the block iksano_roi
kind = "block"
kit = "asap7"
cells = 50000                      # the specification's planned size, about 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeram7_128x64 = 0.8

# Functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.88889                # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.150]

# Scan shift mode
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets, functional mode
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.25]

# Drivers and loads of every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput: cycles for one pixel group of a 16-to-16 layer, whatever PIXELS is
[[goal]]
figure = "cycles_per_pixel_group"
value = "bench_cycles_per_pixel * bench_pixels_parallel"
max = 288

# Requantizer latency, last accumulate to tile-bank write
[[goal]]
figure = "bench_requant_latency_cycles"
max = 16

# Outline, frozen with the RTL: core 250.02 x 125.01 um at 54% starting
# utilization, 2:1, and the die 254.34 x 127.17 um around it
[[goal]]
figure = "die_area_um2"
max = 32345
