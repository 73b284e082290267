source [file dirname [info script]]/setup.tcl
read_checkpoint 2_2_pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
set site_width 0.48
set row_height 3.78

proc one_macro {pattern} {
    set found [find_macros $pattern]
    if {[llength $found] != 1} { error "expected one macro for $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Lower-left corner in microns; x snapped to sites from the west edge, y to rows.
proc put_macro {inst x y orient} {
    set x [expr {$::left + $::site_width * floor(($x - $::left) / $::site_width + 1e-6)}]
    set y [expr {$::bottom + $::row_height * round(($y - $::bottom) / $::row_height)}]
    $inst setOrient $orient
    $inst setLocation [db_units $x] [db_units $y]
    $inst setPlacementStatus FIRM
    puts $::report [format "%-40s %-36s %-4s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set template0 [one_macro *u_lane0*u_tmpl*u_macro]
set template1 [one_macro *u_lane1*u_tmpl*u_macro]
set cholesky0 [one_macro *u_lane0*u_chol*u_macro]
set cholesky1 [one_macro *u_lane1*u_chol*u_macro]
set transparency0 [one_macro *u_lane0*u_xpt*u_macro]
set transparency1 [one_macro *u_lane1*u_xpt*u_macro]
set macro_height [lindex [size_of $template0] 1]

# Band heights: the logic height left between the four macro rows is split 500 : 120 : 200
# between the fit, transparency and north bands. With the plan's 450 : 120 : 250 the fit band,
# which holds both lanes' solvers and multiply-accumulators, was packed to 68% at placement and
# the north band to about 35%.
set logic_height [expr {$top - $bottom - 4 * $macro_height}]
set fit_band [expr {$logic_height * 500.0 / 820.0}]
set transparency_band [expr {$logic_height * 120.0 / 820.0}]
set north_band [expr {$logic_height - $fit_band - $transparency_band}]

set cholesky_row $bottom
set template_row [expr {$cholesky_row + $macro_height + $fit_band}]
set transparency_row [expr {$template_row + $macro_height + $transparency_band}]
set transparency_row [expr {$bottom + $row_height * round(($transparency_row - $bottom) / $row_height)}]
set pedestal_row [expr {$bottom + $row_height * ceil(($transparency_row + $macro_height - $bottom) / $row_height)}]

set report [open $reports/macros.txt w]
puts $report [format "bands_um fit %.1f transparency %.1f north %.1f" $fit_band $transparency_band $north_band]

# Lane 0 on the west edge, lane 1 mirrored on the east edge. Cholesky pins face north into the
# fit band, template and transparency pins face south, pedestal pins face north.
lassign [size_of $cholesky0] width
put_macro $cholesky0 $left $cholesky_row MX
put_macro $cholesky1 [expr {$right - $width}] $cholesky_row R180
lassign [size_of $template0] width
put_macro $template0 $left $template_row R0
put_macro $template1 [expr {$right - $width}] $template_row MY
lassign [size_of $transparency0] width
put_macro $transparency0 $left $transparency_row R0
put_macro $transparency1 [expr {$right - $width}] $transparency_row MY

# Pedestal macros back to back with the transparency row, gain 0 outermost
set channel 20.0
foreach lane {0 1} {
    set x [expr {$lane == 0 ? $left : $right}]
    foreach gain {0 1 2} {
        set inst [one_macro *u_lane${lane}*u_ped${gain}*u_macro]
        lassign [size_of $inst] width
        if {$lane == 0} {
            put_macro $inst $x $pedestal_row MX
            set x [expr {$x + $width + $channel}]
        } else {
            put_macro $inst [expr {$x - $width}] $pedestal_row R180
            set x [expr {$x - $width - $channel}]
        }
    }
}
close $report

# Keep-out of one halo round every macro, by cutting the rows there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/2_3_macros.odb
