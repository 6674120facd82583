# Limonite-MAP 1 GHz grade functional mode
set clock_period_ps 1000
source constraints/limonite_map.clock.sdc

# Hold scan_en low: every scan mux selects D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_in low, since the scan muxes ignore it in functional operation.
set_case_analysis 0 [get_ports scan_in*]

source constraints/limonite_map.ports.sdc

# scan_out shows the last flop of each chain, which no receiver samples in functional operation.
set_output_delay {*}$outside -max 590 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*] ;# shift mode times these outputs, at 5 ns as in 1.x
