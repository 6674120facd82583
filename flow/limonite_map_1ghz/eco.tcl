# Limonite-MAP 1 GHz grade ECO round
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/eco.tcl
