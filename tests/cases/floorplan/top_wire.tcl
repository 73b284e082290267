# The placed layout with one signal wire on TopMetal1, above the block's signal layers
source flow/setup.tcl
read_checkpoint 3_place
set block [ord::get_db_block]
set net [$block findNet rst_n]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [db_units 500] [db_units 900]
$encoder addPoint [db_units 700] [db_units 900]
$encoder end
file mkdir $results/check_bad
write_db $results/check_bad/top_wire.odb
