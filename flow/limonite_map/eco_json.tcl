# Limonite-MAP synthesis netlists as JSON for the functional ECO
yosys -import
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
set work $::env(ECO_WORK)

# Read each netlist over the cell and macro libraries, which give the pin directions
foreach {netlist json} [list $::env(RELEASED_NETLIST) $work/released.json $::env(PATCHED_NETLIST) $work/patched.json] {
  design -reset
  read_liberty -lib -overwrite {*}[liberty_files SS $base_vt] {*}[macro_liberty_files]
  read_verilog $netlist
  hierarchy -top $design
  write_json $json
}
