# Limonite-MAP scan shift mode
set clock_period_ps 5000
source constraints/limonite_map.clock.sdc

# Hold scan_en high: every scan mux selects SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/limonite_map.ports.sdc

# scan chains, half the shift period outside the macro
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
