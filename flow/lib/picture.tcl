# Placement picture, drawn off-screen
read_db $::env(DATABASE)

# Show cells, macros and pins without the grid
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $::env(PICTURE)
