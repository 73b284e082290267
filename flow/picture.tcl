source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply straps cover most of the die, so the picture leaves them out.
set hidden {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image -width $::env(PICTURE_WIDTH) {*}[concat {*}[lmap option $hidden { list -display_option $option }]] $::env(PICTURE_PNG)
} else {
    save_image -resolution 1.2 {*}[concat {*}[lmap option $hidden { list -display_option $option }]] $::env(PICTURE_PNG)
}
