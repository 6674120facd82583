# Limonite-MAP detector, 1 GHz grade: release 1.1's function, drop-in for its macro
kind = "block"
kit = "asap7"

# planned size, about 52,000 placed cells
cells = 52000

# functional clock, 1 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# sample stream from the abutting equalizer, the same time outside the macro as at 850 MHz
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.53]

# LLR stream to the decoder across the channel, the same time outside the macro as at 850 MHz
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.59]

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for each SRAM at 850 MHz, scaled with the access rate to 1 GHz
[power.macro_mw]
fakeram7_128x64 = 2.36
fakeram7_256x32 = 2.36
fakeram_32x46 = 2.36

# one symbol per cycle, from the workload's FIGURE symbols_per_kcycle
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

# latency at most four windows plus 20 cycles, from FIGURE latency_cycles and FIGURE window
[[goal]]
figure = "latency_beyond_windows"
value = "bench_latency_cycles - 4 * bench_window"
max = 20

# the outline of release 1.x: 2:1 die of 180.846 x 91.530 um
[[goal]]
figure = "die_area_um2"
min = 16550
max = 16556
