# Limonite-MAP power grid
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl
source flow/lib/stage.tcl
read_db $build_dir/floorplan.odb
read_libraries SS
set_parasitic_layers

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, the platform's M5 and M6 straps, then M7 ties up to an M8 and M9 mesh whose M9 straps are the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_um -spacing 0.544 -pitch $strap_pitch_um -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $strap_top_um -spacing 1.6 -pitch $strap_pitch_um -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $strap_top_um -spacing 1.6 -pitch $strap_pitch_um -offset $strap_m9_offset_um
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the via arrays above M6 wider than pdngen's default, which breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [dict get $grid_cut_pitch M7]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $grid_cut_pitch M8]

# Macro grids: tie each SRAM's M4 supply stripes to the M5 straps that cross it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsearch -all -inline -not -exact $macro_masters $dense_grid_master] \
  -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_row_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

# The reorder banks are 6 um wide, and their supply current otherwise reaches the grid through a single M5
# strap and thin M4 stripes. Give them their own M5 and M6 stripes, tied to the M7 straps above.
define_pdn_grid -name sram_dense -voltage_domains CORE -macro -cells $dense_grid_master -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $macro_row_halo_um]
add_pdn_stripe -grid sram_dense -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_dense -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram_dense -layers {M4 M5}
add_pdn_connect -grid sram_dense -layers {M5 M6}
add_pdn_connect -grid sram_dense -layers {M6 M7} -cut_pitch [dict get $grid_cut_pitch M6]

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}
close_stage pdn
