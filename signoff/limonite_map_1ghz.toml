# Limonite-MAP release 2.0 sign-off configuration: release 1.1's RTL implemented at 1 GHz in the 1.x outline
include = "signoff/limonite_map_1ghz.limits.toml"
name = "limonite_map_1ghz"
design = "$build/design.json"

# the grade's build folder, 1.1's source that it implements, and the 1.0 build that holds the drop-in start
[vars]
build = "build/limonite_map_1ghz"
source = "build/limonite_map-1.1/source"
released = "build/limonite_map"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/limonite_map_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limonite_map_1ghz.shift.sdc"]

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

# reset from the same side as the sample stream, with the same time outside the macro as at 850 MHz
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

# bench with the clock-gate watch, for the mutant and coverage checks, on 1.1's bench and cases
[[extra_bench]]
top = "limonite_map_tb"
files = ["$source/tb/models/fakeram7_128x64.sv", "$source/tb/models/fakeram7_256x32.sv",
         "$source/tb/models/fakeram_32x46.sv", "$source/tb/limonite_map_tb.sv",
         "$source/tb/clock_gate_watch.sv"]
plusargs = ["+test=workload +cases=$source/tests/cases", "+test=window_edges +cases=$source/tests/cases",
            "+test=frames +cases=$source/tests/cases", "+test=config +cases=$source/tests/cases",
            "+test=reset +cases=$source/tests/cases", "+test=extremes +cases=$source/tests/cases",
            "+test=frame_count +cases=$source/tests/cases"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan, and the chains are stitched after global placement"

# The 1.0 power-grid database is the start: the grade is a new implementation, so only its outline, ports,
# pins and their order are kept, which makes it a drop-in replacement for the 1.x macro. The M9 supply
# straps, the supply pins, are compared in the views check against the released LEF.
[frozen]
start = "$released/pdn.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a second speed grade of release 1.1 for the same place in the PHY top"
