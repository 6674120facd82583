# Limonite-MAP 1 GHz grade: one released check under the grade's settings
source flow/limonite_map_1ghz/released.tcl
source $::env(CHECK)
