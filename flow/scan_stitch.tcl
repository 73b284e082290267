source [file dirname [info script]]/setup.tcl
read_checkpoint 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]

# Scan flops along a serpentine: bands of 60 um from south to north, west to east in even bands
# and back in odd ones.
set band 60.0
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set row [expr {int([microns [$box yMin]] / $band)}]
    set x [microns [$box xMin]]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $flops]] { lindex $entry 2 }]

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc chain_end_allowed {inst} {
    expr {![is_synchronizer_stage $inst] && [clock_root $inst] eq "clk"}
}

# Buffers and ties left without loads once the scan output takes a chain
proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $cell
            return
        }
        if {![string match sg13g2_buf_* $master]} return
        set net [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
    }
}

# Eight chains cut from the serpentine, lengths within one flop
set count [llength $flops]
set start 0
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain ends on a clk register that is no synchronizer stage. The scan output is timed on clk,
    # and a synchronizer's first flop must load nothing else.
    set last [expr {$length - 1}]
    while {$last > 0 && ![chain_end_allowed [lindex $members $last]]} { incr last -1 }
    if {![chain_end_allowed [lindex $members $last]]} { error "chain $chain has no register that may end it" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # The scan input reaches its chain through a buffer at the port, like every other input.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    } else {
        if {[llength $loads]} { error "scan_in\[$chain\] already drives [llength $loads] pins" }
        set input_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_in_buffer_$chain"]
        [$input_buffer findITerm A] connect $port_net
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$input_buffer findITerm X] connect $net
        set pin [$port getBBox]
        $input_buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [db_units 3.78]}]
        $input_buffer setPlacementStatus PLACED
    }
    # Timing repair takes out buffers that it did not put in itself, so both scan port buffers are kept.
    [[$net getFirstOutput] getInst] setDoNotTouch 1
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The scan output buffer of the RTL's tie-off now takes the chain's last flop.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        remove_unloaded $tie_net
    } else {
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] { if {[$iterm getNet] eq $out_net} { $iterm disconnect } }
        }
        set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$chain"]
        [$driver findITerm X] connect $out_net
    }
    [$driver findITerm A] connect $net

    # The output buffer stands under its pin, as the input buffer does, and drives the pin's short
    # wire, so it can be kept as it is. The chain's last flop drives the long wire, which repair may
    # buffer.
    $driver swapMaster [$db findMaster sg13g2_buf_4]
    $driver setDoNotTouch 1
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $driver setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [db_units 3.78]}]
    $driver setPlacementStatus PLACED

    puts $report [format "chain %d length %d first %s last %s on %s" $chain $length [[lindex $members 0] getName] \
        [[lindex $members end] getName] [clock_root [lindex $members end]]]
}
close $report

# tie cells that the scan outputs no longer need
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

write_db $results/3_2_scan_stitch.odb
