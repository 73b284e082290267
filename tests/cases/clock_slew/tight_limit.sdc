# A clock-path limit that no clock tree meets
set_max_transition 0.005 -clock_path [all_clocks]
