# Picture of a layout from its DEF, for the README: macros, cells, pins and the clock wires
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)
