source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply grid covers the cells, so it is left out. The picture is drawn large enough to show every cell
# and is scaled down afterwards.
set area [expr {[info exists ::env(PICTURE_AREA)] ? [list -area $::env(PICTURE_AREA)] : {}}]
save_image -width 1920 {*}$area -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
