source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros without the supply grid, the die filling the picture so that a mark can be placed on it
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1300 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
