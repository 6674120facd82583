# Layout picture, drawn off-screen
read_db $::env(DATABASE)

# Show cells, macros and pins without the grid
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
save_image -width $width {*}$options $::env(PICTURE)
