# Limonite-MAP 1 GHz grade views read back, one session of the released check
source flow/limonite_map_1ghz/released.tcl
source scripts/check_views.tcl
