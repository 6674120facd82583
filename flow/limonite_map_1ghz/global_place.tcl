# Limonite-MAP 1 GHz grade global placement, scan chains and reset tree
source flow/limonite_map_1ghz/released.tcl
source flow/limonite_map/global_place.tcl

# Drive the reset loads from a buffer tree of their own, then save the stage again
source flow/limonite_map_1ghz/reset_tree.tcl
close_stage global_place
