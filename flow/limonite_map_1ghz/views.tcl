# Limonite-MAP 1 GHz grade hand-off views
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/views.tcl
