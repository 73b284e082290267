# Fixes for the routed layout, one a line, run by eco.tcl in order. Each names the nets it
# touches, so that only their wires are routed again:
#   buffer LOAD_PIN CELL {X Y}  a buffer or delay cell in front of one load pin, placed at X Y if given
#   resize INSTANCE CELL        another size of the same function
#   reroute NET                 the net's wires routed afresh
#   drop_cut {X Y} NET          the rail's single-cut stack to Metal5 nearest the point, left out
set eco_fixes {
}
