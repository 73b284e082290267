# The placed layout on a die ten sites wider than the frozen outline
source flow/setup.tcl
read_checkpoint 3_place
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [db_units 4.8]}] [$die yMax]]
file mkdir $results/check_bad
write_db $results/check_bad/wider_die.odb
