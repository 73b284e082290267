// The good case with the clock into the D pin of flop b
module atpg_clock_data (clk, hclk, test_mode, scan_en, rst_n, hresetn, scan_in, scan_out, data_in, data_out, address);
  input clk;
  input hclk;
  input test_mode;
  input scan_en;
  input rst_n;
  input hresetn;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  input [7:0] address;
  wire clk_root;
  wire clk_core;
  wire clk_gated;
  wire enable;
  wire reset_b;
  wire a_q, b_q, c_q, d_q;
  wire a_d, b_d, c_d, d_d;
  wire link_b, link_c;
  wire [15:0] read_data;
  wire low;
  wire high;

  sg13g2_antennanp ANTENNA_1 (.A(clk));
  sg13g2_fill_2 FILLER_0_0 ();
  sg13g2_buf_2 clock_root (.A(clk), .X(clk_root));
  sg13g2_mux2_2 clock_mux (.A0(hclk), .A1(clk_root), .S(test_mode), .X(clk_core));
  sg13g2_slgcp_1 clock_gate (.GATE(enable), .SCE(scan_en), .CLK(clk_core), .GCLK(clk_gated));
  sg13g2_buf_1 reset_buffer (.A(rst_n), .X(reset_b));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));

  // chain 0: scan_in[0], a, inverter, b, buffer, scan_out[0]
  sg13g2_sdfrbpq_1 a (.CLK(clk_gated), .D(a_d), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(reset_b), .Q(a_q));
  sg13g2_inv_1 link_ab (.A(a_q), .Y(link_b));
  sg13g2_sdfrbpq_1 b (.CLK(clk_core), .D(clk_core), .SCD(link_b), .SCE(scan_en), .RESET_B(hresetn), .Q(b_q));
  sg13g2_buf_1 out0 (.A(b_q), .X(scan_out[0]));

  // chain 1: scan_in[1], inverter, c, d, then scan_out[1] by an assign
  sg13g2_inv_1 link_in1 (.A(scan_in[1]), .Y(link_c));
  sg13g2_sdfrbpq_1 c (.CLK(clk_core), .D(c_d), .SCD(link_c), .SCE(scan_en), .RESET_B(reset_b), .Q(c_q));
  sg13g2_sdfrbpq_2 d (.CLK(clk_gated), .D(d_d), .SCD(c_q), .SCE(scan_en), .RESET_B(reset_b), .Q(d_q));
  assign scan_out[1] = d_q;

  sg13g2_nand2_1 g1 (.A(a_q), .B(data_in), .Y(a_d));
  sg13g2_xor2_1 g2 (.A(a_q), .B(c_q), .X(b_d));
  sg13g2_nor2b_1 g3 (.A(b_q), .B_N(read_data[3]), .Y(c_d));
  sg13g2_and2_1 g4 (.A(c_q), .B(read_data[15]), .X(d_d));
  sg13g2_or2_1 g5 (.A(d_q), .B(data_in), .X(enable));
  sg13g2_a21oi_1 g6 (.A1(b_q), .A2(d_q), .B1(high), .Y(data_out));

  RM_IHPSG13_1P_256x16_c2_bm_bist memory (.A_DLY(high), .A_ADDR(address), .A_WEN(a_q), .A_REN(b_q), .A_MEN(high),
    .A_BM(16'hffff), .A_CLK(clk_gated), .A_DIN({c_q, d_q, 14'h0}), .A_BIST_EN(low), .A_BIST_ADDR(8'h00),
    .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_MEN(low), .A_BIST_BM({16{1'b0}}), .A_BIST_CLK(clk_gated),
    .A_BIST_DIN(16'h0000), .A_DOUT(read_data));
endmodule
