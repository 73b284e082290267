# recon timing constraints; SDC_MODE picks func, bist, shift, capture or place
if {![info exists ::env(SDC_MODE)] || $::env(SDC_MODE) ni {func bist shift capture place}} {
    error "recon.sdc: set SDC_MODE to func, bist, shift, capture or place"
}
set mode $::env(SDC_MODE)

set main_period 7.299
set bus_period 20.0
set shift_period 50.0

# port groups
set sample_inputs [get_ports {s0_data[*] s0_chan[*] s0_sof s0_valid s1_data[*] s1_chan[*] s1_sof s1_valid}]
set sample_ready [get_ports {s0_ready s1_ready}]
set record_outputs [get_ports {rec_data[*] rec_valid}]
set record_ready [get_ports rec_ready]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set bist_outputs [get_ports {bist_done bist_fail}]

# clocks
if {$mode eq "shift"} {
    create_clock -name clk -period $shift_period [get_ports clk]
} elseif {$mode eq "capture"} {
    # In test mode the bus clock mux passes clk, so the AHB domain has no clock of its own.
    create_clock -name clk -period $main_period [get_ports clk]
} else {
    create_clock -name clk -period $main_period [get_ports clk]
    create_clock -name hclk -period $bus_period [get_ports hclk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Clock edges at most 0.25 ns at every corner, our choice, so that the typical corner stays well under 150 ps; the tree is built to it at the slow corner.
set_max_transition 0.25 -clock_path [all_clocks]
# Data pins at most 1.0 ns at every corner, our choice. The slow library's delay and power tables step from 0.64 to 1.26 ns and then
# only to their end at 2.51 ns, and a lightly loaded inverter's internal energy per edge at 1.0 ns is already 1.7 times that at 0.3 ns, so
# the bound keeps edges in the finely characterised part of the tables and within a seventh of the 7.3 ns period.
set_max_transition 1.0 [current_design]

# test controls
if {$mode eq "shift"} {
    # Test mode: the bus clock mux passes clk and the reset synchronizer is bypassed. scan_en stays free, so shift and capture paths, those between the two domains included, are timed on clk with their hold checks.
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
    # At-speed capture of the transition test: test mode as in shift, so the AHB domain runs on clk through the mux and the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
    # The launch and capture pulses come with scan_en low, at least one shift period after its fall and before its rise, so scan_en is timed only in shift.
    set_case_analysis 0 [get_ports scan_en]
    # The tester holds both resets inactive from before the last shift edge to the unload, so neither switches in the two pulses.
    set_case_analysis 1 [get_ports {rst_n hresetn}]
} elseif {$mode eq "place"} {
    # Placement and repair: functional clocking, with scan_en left free so that the chains get hold repair too.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Functional and BIST modes run with the test mux on hclk and the reset synchronizer in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional and BIST modes never shift.
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# test mode: every pin 10 ns from the 50 ns clock, our choice
if {$mode eq "shift"} {
    set shift_inputs [concat $sample_inputs $record_ready $bus_inputs [get_ports {hresetn rst_n scan_en scan_in[*] bist_start}]]
    set_input_delay {*}$clk_arrival -max 10.0 $shift_inputs
    set_input_delay {*}$clk_arrival -min 0.0 $shift_inputs
    set_output_delay {*}$clk_arrival -max 10.0 [all_outputs]
    set_output_delay {*}$clk_arrival -min 0.0 [all_outputs]
} elseif {$mode eq "capture"} {
    # The tester holds every input from the last shift edge to the unload and strobes no output between the launch and capture
    # edges, so no port path is tested at speed. Every port keeps the functional clk budgets, the AHB ports and the held
    # resets included, our choice: the AHB ports' own 9 ns on hclk does not fit the 7.299 ns clk that now clocks their domain.
    set capture_inputs [concat $sample_inputs $record_ready $bus_inputs [get_ports {hresetn rst_n scan_in[*] bist_start}]]
    set_input_delay {*}$clk_arrival -max 2.9 $capture_inputs
    set_input_delay {*}$clk_arrival -min 0.0 $capture_inputs
    set_output_delay {*}$clk_arrival -max 3.65 [all_outputs]
    set_output_delay {*}$clk_arrival -min 0.0 [all_outputs]
} else {
    set hclk_arrival [at_mean_arrival hclk]

    # sample streams; the ready outputs take the record budget, our choice
    set_input_delay {*}$clk_arrival -max 2.9 $sample_inputs
    set_input_delay {*}$clk_arrival -min 0.0 $sample_inputs
    set_output_delay {*}$clk_arrival -max 3.65 $sample_ready
    set_output_delay {*}$clk_arrival -min 0.0 $sample_ready

    # record stream; rec_ready takes the sample budget, our choice
    set_output_delay {*}$clk_arrival -max 3.65 $record_outputs
    set_output_delay {*}$clk_arrival -min 0.0 $record_outputs
    set_input_delay {*}$clk_arrival -max 2.9 $record_ready
    set_input_delay {*}$clk_arrival -min 0.0 $record_ready

    # memory test, on the sample and record budgets, our choice
    set_input_delay {*}$clk_arrival -max 2.9 [get_ports bist_start]
    set_input_delay {*}$clk_arrival -min 0.0 [get_ports bist_start]
    set_output_delay {*}$clk_arrival -max 3.65 $bist_outputs
    set_output_delay {*}$clk_arrival -min 0.0 $bist_outputs

    # scan pins outside shift on the sample and record budgets, our choice
    # In the flow scan_en is timed too, within one clk period and without an outside budget: sign-off
    # times it in the shift mode, where it has 40 ns, and the place mode only keeps its tree short.
    if {$mode eq "place"} {
        set_input_delay {*}$clk_arrival -max 0.0 [get_ports scan_en]
        set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_en]
    }
    set_input_delay {*}$clk_arrival -max 2.9 [get_ports {scan_in[*]}]
    set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$clk_arrival -max 3.65 [get_ports {scan_out[*]}]
    set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[*]}]

    # AHB-Lite on hclk
    set_input_delay {*}$hclk_arrival -max 9.0 $bus_inputs
    set_input_delay {*}$hclk_arrival -min 0.0 $bus_inputs
    set_output_delay {*}$hclk_arrival -max 9.0 $bus_outputs
    set_output_delay {*}$hclk_arrival -min 0.0 $bus_outputs

    # hresetn is released synchronously to hclk by the fabric, so recovery and removal are timed against hclk
    set_input_delay {*}$hclk_arrival -max 9.0 [get_ports hresetn]
    set_input_delay {*}$hclk_arrival -min 0.0 [get_ports hresetn]

    # hresetn also clears the first stage of the clk-side synchronizer of the AHB reset state, an asynchronous path. It reaches the port 9 ns after hclk, and must then reach that synchronizer within one clk period.
    set_max_delay [expr {9.0 + $main_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
    # hresetn and clk have no phase relation, so a hold check on that path means nothing.
    set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]

    # rst_n enters through the two-stage synchronizer. Its assertion is asynchronous, so the port gets a bound of one clk period instead of an input delay.
    set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
    # rst_n has no phase relation to clk, so a hold check on it means nothing.
    set_false_path -hold -from [get_ports rst_n]

    # Requests, acknowledges and held data cross between clk and hclk by a four-phase handshake. The held words are stable while the synchronized request travels, so one clk period bounds their skew.
    set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # The same handshake in the other direction.
    set_max_delay $main_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # The two clocks are asynchronous, so hold between them has no meaning.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # The same for the other direction.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}
