# Limonite-MAP stream ports

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {in_* rst_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [get_ports {out_* scan_out*}]

# budgets outside the macro, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample stream and reset from the equalizer side
set_input_delay {*}$outside -max 530 [get_ports {in_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_* rst_n}]

# LLR stream to the decoder
set_output_delay {*}$outside -max 590 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]
