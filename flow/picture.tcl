# Layout picture, drawn by openroad without a display

source [file join [file dirname [info script]] libraries.tcl]
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_DEF)

save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(FLOW_PICTURE)
