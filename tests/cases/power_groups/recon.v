// Clock paths of recon in a few cells, for the power grouping's refusals
module recon (clk, hclk, test_mode, rst_n, d, q);
 input clk;
 input hclk;
 input test_mode;
 input rst_n;
 input d;
 output [1:0] q;
 wire clknet_0_clk;
 wire host_clk;
 wire gated_clk;
 wire enable;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_mux2_2 \u_clock_mux.u_cell  (.A0(hclk),
    .A1(clknet_0_clk),
    .S(test_mode),
    .X(host_clk));
 sg13g2_slgcp_1 \u_ahb.u_gate.u_cell  (.GATE(enable),
    .SCE(test_mode),
    .CLK(host_clk),
    .GCLK(gated_clk));
 sg13g2_nand2_1 _1_ (.A(d),
    .B(q[0]),
    .Y(enable));
 sg13g2_sdfrbpq_1 \u_core.state$_DFF_PN0_  (.Q(q[0]),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(d),
    .SCD(1'b0),
    .SCE(test_mode));
 sg13g2_sdfrbpq_1 \u_ahb.data[0]$_DFF_PN0_  (.Q(q[1]),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .D(q[0]),
    .SCD(q[0]),
    .SCE(test_mode));
endmodule
