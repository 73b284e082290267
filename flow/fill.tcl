source [file dirname [info script]]/setup.tcl
read_checkpoint 5_2_route

# Plain fill only: the decap cells break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
require_supply

write_db $results/5_3_fill.odb
