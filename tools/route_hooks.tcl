# Layout steps that only laypnr has, behind names that the flow calls.
# flow/setup.tcl sources this file from LAYOUT_HOOKS (tools.mk).

# Mends the small Metal2 notches and other markers that the router's passes
# leave, in place, and returns the count of markers left.
proc mend_route_notches {} {
    finish_route
}

# Lines up the routing tracks that make_tracks laid with the placement grid.
proc align_track_grid {} {
    align_tracks
}

# Repairs hold up to the margin and no further. laypnr's hold repair also pads
# ends that meet the margin narrowly, for coupling and variation; on release
# 1.5's routed layout that was 664 delay cells (about 5,000 um2) where no end
# missed the margin.
proc repair_hold_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
