# Limonite-MAP clock and variation

# clk, with the mode's period in ps
create_clock -name clk -period $clock_period_ps [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# register-file read ports, address register to data register
group_path -name rf_read_forward \
  -from [get_cells u_branch_rf.forward_address_q*] -to [get_cells u_branch_rf.forward_data_q*]
group_path -name rf_read_acquisition \
  -from [get_cells u_branch_rf.acquisition_address_q*] -to [get_cells u_branch_rf.acquisition_data_q*]
group_path -name rf_read_backward \
  -from [get_cells u_branch_rf.backward_address_q*] -to [get_cells u_branch_rf.backward_data_q*]
