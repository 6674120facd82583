# Limonite-MAP sign-off configuration
include = "signoff/limonite_map.limits.toml"
design = "design.json"

# the flow's build folder; -D build=... judges another run of the flow
[vars]
build = "build/limonite_map"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/limonite_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limonite_map.shift.sdc"]

# equalizer's driver on every input, the decoder's load on every output
[[timing.port]]
name = ["in_*", "rst_n", "scan_en", "scan_in*"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["out_*", "scan_out*"]
load_ff = 10

# reset from the same side as the sample stream
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.53]

# stream budgets kept in shift
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.59]

# scan chains, half the shift period outside the macro
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# bench with the clock-gate watch, for the mutant and coverage checks
[[extra_bench]]
top = "limonite_map_tb"
files = ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram7_256x32.sv",
         "tb/models/fakeram_32x46.sv", "tb/limonite_map_tb.sv",
         "tb/clock_gate_watch.sv"]
plusargs = ["+test=workload", "+test=window_edges", "+test=frames",
            "+test=config", "+test=reset", "+test=extremes"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan, and the chains are stitched after global placement"
