source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -resolution 1.2 $::env(PICTURE_PNG)
