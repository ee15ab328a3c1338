source [file join [file dirname [info script]] kit.tcl]

foreach file $lef_files {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells, unless the picture is of the grid.
set resolution 1.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set options [list -resolution $resolution]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA) -display_option {Layers/Metal1 false}
} else {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image {*}$options $::env(PICTURE)
