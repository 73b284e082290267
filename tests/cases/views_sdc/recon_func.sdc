# A hand-off SDC that leans on the flow: a register that the netlist lacks, the sign-off helper and SDC_MODE
create_clock -name clk -period 7.299 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_input_delay 2.9 -clock clk -reference_pin [get_pins {u_lane2.u_solver.at_phase1[4]$_DFF_PN1_/CLK}] [get_ports s0_valid]
source /opt/signoff/sdc.tcl
set_input_delay 2.9 {*}[at_mean_arrival clk] [get_ports s1_valid]
set_output_delay 3.65 -clock clk [get_ports $::env(SDC_MODE)_ready]
