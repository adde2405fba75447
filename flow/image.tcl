source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros without the supply grid
save_image -width 1300 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
