# Limonite-MAP flow settings

# design
set design limonite_map
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_128x64 fakeram7_256x32 fakeram_32x46}
set flow_sdc constraints/limonite_map.flow.sdc

# libraries
set base_vt L
set fast_vt SL
set max_fast_vt_share 0.32
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# synthesis
set clock_period_ps 1176
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set target_utilization 0.52
set aspect_ratio 2.0
set core_margin_um 1.08
set site asap7sc7p5t
set pin_layer M5
# pins west to east in the order of the interface, each bus in its own bit order
set pin_order {
  in_data         msb
  in_valid        -
  in_type         -
  in_frame_start  -
  rst_n           -
  clk             -
  scan_en         -
  scan_in         lsb
  scan_out        lsb
  out_valid       -
  out_type        -
  out_frame_start -
  out_llr         lsb
}
set pin_size_um {0.024 0.5}
set pin_margin_west_um 12.0
set pin_margin_east_um 1.0
set pin_band_um 14.0
set forward_bank_x_share 0.56
set macro_row_halo_um 2.0
set macro_stack_gap_um 0.96
set macro_edge_gap_um 14.0
set macro_pin_pitch_um 0.048
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set hold_band_density 0.5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance_um 25

# scan
set scan_chains 8
set scan_column_um 5.0

# power grid
set strap_pitch_um 10.8
set strap_m9_offset_um 1.35
set dense_grid_master fakeram_32x46
set strap_m7_um 0.544
set strap_top_um 1.6
set grid_cut_pitch {M6 0.078 M7 0.078 M8 0.114}
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# placement
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin_ps 20
set repair_tns_percent 100
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
