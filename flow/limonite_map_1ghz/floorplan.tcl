# Limonite-MAP 1 GHz grade floorplan
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/floorplan.tcl
