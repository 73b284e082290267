// A lane stage with one clock gate, the bus gate and a repair buffer, for the unit power's refusals
module recon (clk, hclk, test_mode, scan_en, d, q);
 input clk;
 input hclk;
 input test_mode;
 input scan_en;
 input d;
 output [2:0] q;
 wire clknet_0_clk;
 wire host_clk;
 wire host_gated;
 wire solver_gated;
 wire enable;
 wire data;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_mux2_2 \u_clock_mux.u_cell  (.A0(hclk),
    .A1(clknet_0_clk),
    .S(test_mode),
    .X(host_clk));
 sg13g2_slgcp_1 \u_ahb.u_rdata_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(host_clk),
    .GCLK(host_gated));
 sg13g2_slgcp_1 \u_lane0.u_solver.slots[0].u_entry_gate.u_cell  (.GATE(q[0]),
    .SCE(scan_en),
    .CLK(clknet_0_clk),
    .GCLK(solver_gated));
 sg13g2_nand2_1 \u_ahb._1_  (.A(d),
    .B(q[0]),
    .Y(enable));
 sg13g2_buf_1 fanout7 (.A(d),
    .X(data));
 sg13g2_buf_1 spare3 (.A(d),
    .X());
 sg13g2_sdfrbpq_1 \u_lane0.u_solver.busy[0]$_DFF_PN0_  (.Q(q[0]),
    .CLK(clknet_0_clk),
    .RESET_B(test_mode),
    .D(data),
    .SCD(1'b0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_lane0.u_solver.slots[0].tag[0]$_DFF_P_  (.Q(q[1]),
    .CLK(solver_gated),
    .RESET_B(test_mode),
    .D(q[0]),
    .SCD(q[0]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_ahb.hrdata_q[0]$_DFF_PN0_  (.Q(q[2]),
    .CLK(host_gated),
    .RESET_B(test_mode),
    .D(q[1]),
    .SCD(q[1]),
    .SCE(scan_en));
endmodule
