# Limonite-MAP 1 GHz grade clock tree
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/cts.tcl
