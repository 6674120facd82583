# Limonite-MAP 1 GHz grade global routing
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/global_route.tcl
