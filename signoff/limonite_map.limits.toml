# Limonite-MAP detector, flat ASAP7 hard macro
kind = "block"
kit = "asap7"

# planned size, about 52,000 placed cells
cells = 52000

# functional clock, 850 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# sample stream from the abutting equalizer
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.53]

# LLR stream to the decoder across the channel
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

# 2 mW for each SRAM
[power.macro_mw]
fakeram7_128x64 = 2.0
fakeram7_256x32 = 2.0
fakeram_32x46 = 2.0

# one symbol per cycle, from the workload's FIGURE symbols_per_kcycle
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

# latency at most four windows plus 20 cycles, from FIGURE latency_cycles and FIGURE window
[[goal]]
figure = "latency_beyond_windows"
value = "bench_latency_cycles - 4 * bench_window"
max = 20

# outline fixed at RTL freeze: 2:1 core at 52% utilization, die 180.846 x 91.530 um
[[goal]]
figure = "die_area_um2"
min = 16550
max = 16556
