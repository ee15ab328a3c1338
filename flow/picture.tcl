source [file join [file dirname [info script]] kit.tcl]

foreach file $lef_files {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells.
set resolution 1.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
