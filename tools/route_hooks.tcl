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
