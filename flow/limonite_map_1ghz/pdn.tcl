# Limonite-MAP 1 GHz grade power grid
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/pdn.tcl
