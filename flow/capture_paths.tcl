# Worst capture-mode paths that test mode alone enables, on sign-off's extraction of the final layout
set corner $::env(CAPTURE_CORNER)
foreach lib $::env(CAPTURE_LIBS) { read_liberty $lib }
read_verilog $::env(CAPTURE_NETLIST)
link_design $::env(CAPTURE_TOP)
set ::clock_tree_built 1
set ::env(SDC_MODE) capture
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)

set check [expr {$corner eq "slow" ? "max" : "min"}]
set observers [get_cells -hierarchical -quiet *u_observer.signature*]
set bus_registers [lmap cell [all_registers -cells] { expr {[string match u_ahb.* [get_full_name $cell]] ? $cell : [continue]} }]
if {![llength $observers] || ![llength $bus_registers]} {
    error "capture_paths: [llength $observers] observer and [llength $bus_registers] bus registers found"
}

# every path, the observers' trees, and the bus domain's own paths and its crossings to the clk side
set groups [list \
    all {} \
    observers [list -to $observers] \
    "bus domain" [list -from $bus_registers -to $bus_registers] \
    "from bus regs" [list -from $bus_registers] \
    "into bus regs" [list -to $bus_registers]]
set report [open $::env(CAPTURE_REPORT) w]
puts $report [format "capture mode, %s corner, %s paths" $corner [expr {$check eq "max" ? "setup" : "hold"}]]
foreach {name options} $groups {
    set ends [find_timing_paths -path_delay $check {*}$options -group_path_count 1]
    if {![llength $ends]} { error "capture_paths: no $check path for group $name" }
    set path_end [lindex $ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $report [format "%-16s %8.3f ns  %s -> %s" $name [sta::time_sta_ui [$path_end slack]] $start $end]
}
close $report
