# Limonite-MAP outline
# Written by flow/limonite_map/size_outline.tcl (make outline) from 49842 cells of 6599.7 um2,
# synthesis buffers removed and flops counted as scan flops,
# and 1696.9 um2 of macros, 52.0% of the core. Frozen at RTL freeze.
set core_area {1.080 1.080 179.766 90.450}
set die_area {0 0 180.846 91.530}
