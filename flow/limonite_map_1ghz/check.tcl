# Limonite-MAP 1 GHz grade: one released check under the grade's settings
source flow/limonite_map_1ghz/released.tcl

# Read the grade's check targets after the released back-end settings
dict set grade_settings flow/limonite_map/backend_config.tcl flow/limonite_map_1ghz/check_settings.tcl
source $::env(CHECK)
