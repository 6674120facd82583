# Limonite-MAP 1 GHz grade constraints for placement and repair
set clock_period_ps 1000
source constraints/limonite_map.clock.sdc
source constraints/limonite_map.ports.sdc

# Leave scan_en free, so that every clock gate passes the clock and shift paths get hold repair.
# Scan ports get the stream budgets, which are tighter than shift needs.
set_input_delay {*}$outside -max 530 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 590 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en only switches between shift and capture, and it has a shift period (5 ns) to settle. Four
# functional cycles are 4.0 ns at 1 GHz, which still lies within one shift cycle.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
