# Fixes of run 18's routed layout, read by the ECO stage (flow/eco.tcl) through ECO_FIXES.
#
# The template table's observer tree of lane 1 has a 310 um net (u_lane1.u_tables.u_tmpl._249_) from
# an XNOR at 1492.8, 510.3 to a single load at 1477.9, 200.3. Sign-off read 1.001 ns of slew at the
# load (limit 1.0 ns) in run 18's first two layouts, while the stage's own check on its extraction
# read it under 0.95 ns. The XNOR has no larger size, so a buf_4 beside it drives the wire.
lappend eco_fixes {buffer u_lane1.u_tables.u_tmpl._508_/B sg13g2_buf_4 {1492.8 510.3}}
