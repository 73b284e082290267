source [file dirname [info script]]/setup.tcl
read_checkpoint 2_5_pdn
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

require_constrained $reports/global_place_check_setup.txt 1

estimate_parasitics -placement
report_design_area > $reports/global_place.txt
report_worst_slack -max >> $reports/global_place.txt

write_db $results/3_1_global_place.odb
