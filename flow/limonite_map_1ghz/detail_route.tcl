# Limonite-MAP 1 GHz grade detailed routing
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/detail_route.tcl
