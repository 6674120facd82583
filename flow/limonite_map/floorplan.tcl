# Limonite-MAP floorplan
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
source flow/limonite_map/outline.tcl

# Read the netlist
read_lefs
read_libraries SS
read_verilog $build_dir/synth.v
link_design $design
read_constraints $flow_sdc

# Remove synthesis buffers, which placement and repair put back where they are needed
remove_buffers

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place pins and macros
source flow/limonite_map/pins.tcl
source flow/limonite_map/macros.tcl

# Cut rows at the macros and add taps
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo_um -halo_width_y $macro_row_halo_um

# Swap in scan flops
source flow/limonite_map/scan_swap.tcl

# Report the fill of the core
set report [open $build_dir/reports/floorplan.rpt w]
report_fill $report
report_cells $report
close $report
close_stage floorplan
