# Limonite-MAP 1 GHz grade synthesis
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/synth.tcl
