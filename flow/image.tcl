# Layout picture from a DEF

source [file dirname [info script]]/kit.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach {lef lib} [kit_sram_views] {
    read_lef $lef
}
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
