# Limonite-MAP release 1.1 sign-off configuration: FRAME_COUNT as an ECO on the routed 1.0 database
include = "signoff/limonite_map.limits.toml"
name = "limonite_map-1.1"
design = "$build/design.json"

# the ECO's build folder, beside that of 1.0, which holds the start
[vars]
build = "build/limonite_map-1.1"
released = "build/limonite_map"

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
files = ["$build/source/tb/models/fakeram7_128x64.sv", "$build/source/tb/models/fakeram7_256x32.sv",
         "$build/source/tb/models/fakeram_32x46.sv", "$build/source/tb/limonite_map_tb.sv",
         "$build/source/tb/clock_gate_watch.sv"]
plusargs = ["+test=workload +cases=$build/source/tests/cases", "+test=window_edges +cases=$build/source/tests/cases",
            "+test=frames +cases=$build/source/tests/cases", "+test=config +cases=$build/source/tests/cases",
            "+test=reset +cases=$build/source/tests/cases", "+test=extremes +cases=$build/source/tests/cases",
            "+test=frame_count +cases=$build/source/tests/cases"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan, and the chains are stitched after global placement"

# The released routed database is the start: ports, pins and outline kept, no kept cell moved, the clock
# tree as it was but for the new clock gate and flops. The removed gates are those that the ECO stage lists
# in reports/eco_removed.txt.
[frozen]
start = "$released/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.frame_count_q*", "u_config.u_frame_count_gate*",
  "_84470_", "_84478_", "_84479_", "_84485_", "_84486_", "_84487_", "_84490_", "_84491_",
  "_84492_", "_84495_", "_84496_", "_84497_", "_84498_", "_84500_", "_84501_", "_84502_",
  "_84504_", "_84507_", "_84508_", "_84509_", "_84511_", "_84513_", "_84514_", "_84515_",
  "_84517_", "_84519_", "_84520_", "_84521_", "_84522_", "_84524_", "_84525_", "_84526_",
  "_84528_", "_84530_", "_84531_", "_84532_", "_84534_", "_84536_", "_84537_", "_84539_",
  "_84541_", "_84542_", "_84543_", "_84546_", "_84548_", "_84549_", "_84550_", "_84551_",
  "_84552_", "_84554_", "_84557_", "_84558_", "_84559_", "_84560_", "_84561_", "_84562_",
  "_84566_", "_84567_", "_84568_", "_84569_", "_84570_", "_84571_", "_84572_", "_84573_",
  "_84575_", "_84577_", "_84578_", "_84579_", "_84580_", "_84581_", "_93072_", "_93073_",
  "_93074_", "_93075_", "_93076_", "_93077_", "_93078_", "_93079_", "_93093_",
]
reason = "FRAME_COUNT adds 16 flops on a clock gate of their own; the 79 gates that the old read multiplexer, bad-address decode and STATUS gate enable no longer use are removed"

# What the patch needs. Added: the 255 cells of the cones of the 18 changed and 17 new registers in the
# patched synthesis netlist, and up to 2 hold buffers for each of the 17 new flops and clock gate.
[[goal]]
figure = "cells_added"
max = 289

# Removed: at most the 151 cells of the changed registers' cones in the released database
[[goal]]
figure = "cells_removed"
max = 151

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted: the 572 nets that the stage takes up (on new cells, on pins that the patch moves or frees, and
# kept wires over new cells), the output nets of the 79 removed gates, and those that the routing checks take
# up again: up to three rounds, each with the nets of the new markers and every other signal net with a wire
# within 0.25 um of a confirmed one. The checks so far confirmed at most two markers a round, and a marker
# in the densest M2 has about ten nets within that halo: 3 x 2 x (2 + 10) = 72, and a little over.
[[goal]]
figure = "nets_rerouted"
max = 740
