source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
