# Limonite-MAP 1 GHz grade finish
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/finish.tcl
