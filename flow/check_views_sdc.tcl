# One hand-off SDC read in a plain timing session, with the views' Liberty, netlist and parasitics
set sdc $::env(VIEW_SDC)
set mode [file rootname [file tail $sdc]]
set failures 0

proc verdict {name ok detail} {
    puts [format "check_views_sdc %-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Lines that need the sign-off helper or the flow's environment
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set outside {}
foreach line $lines {
    if {[string match "#*" [string trimleft $line]]} continue
    if {[regexp {^\s*source\M|\menv\(|getenv|SDC_MODE|at_mean_arrival|mean_clock_arrival} $line]} {
        lappend outside [string trim $line]
    }
}
verdict standalone [expr {[llength $outside] == 0}] \
    "[llength $outside] lines that source a file or read the environment[expr {[llength $outside] ? ", first: [lindex $outside 0]" : ""}]"

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} { read_spef $::env(VIEW_SPEF) }

# Warnings go to the report stream, so the session's output is caught and read back. Errors are
# caught here too, because the redirection would otherwise hide them.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch { uplevel #0 $command } message]
    set text [sta::redirect_string_end]
    if {$failed} { append text "Error: $message\n" }
    puts -nonewline $text
    return $text
}

set messages [captured [list read_sdc $sdc]]
set errors [regexp -all -line {^Error} $messages]
set missing [regexp -all -line {^Warning.*(not found|unknown|invalid command)} $messages]
verdict read_sdc [expr {$errors == 0 && $missing == 0}] "$errors errors, $missing commands or objects not found"
verdict clocks [expr {[llength [all_clocks]] > 0}] "[llength [all_clocks]] clocks: [lmap clock [all_clocks] { get_name $clock }]"

set setup [captured {check_setup -verbose}]
set setup_errors [regexp -all -line {^Error|^Warning.*(not found|unknown)} $setup]
set notes [lmap line [regexp -all -line -inline {^Warning: .*$} $setup] { string range $line 9 end }]
verdict check_setup [expr {$setup_errors == 0}] [expr {[llength $notes] ? [join $notes " "] : "no warnings"}]

set paths [captured {
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    report_checks -path_delay max
}]
set path_errors [regexp -all -line {^Error} $paths]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
verdict report_checks [expr {$path_errors == 0 && abs($setup_slack) < 1e6 && abs($hold_slack) < 1e6}] \
    [format "worst setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

if {$failures} {
    puts "check_views_sdc: $mode: $failures checks failed"
    exit 1
}
puts "check_views_sdc: $mode: all passed"
