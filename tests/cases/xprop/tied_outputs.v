// recon with every output tied, the ID register excepted, for a run of the reset bench
module recon (
  input [15:0] s0_data, input [3:0] s0_chan, input s0_sof, input s0_valid, output s0_ready,
  input [15:0] s1_data, input [3:0] s1_chan, input s1_sof, input s1_valid, output s1_ready,
  output [63:0] rec_data, output rec_valid, input rec_ready,
  input hclk, input hresetn, input hsel, input [15:0] haddr, input [1:0] htrans, input hwrite, input [2:0] hsize,
  input hready, input [31:0] hwdata, output [31:0] hrdata, output hreadyout, output hresp,
  input clk, input rst_n, input test_mode, input scan_en, input [7:0] scan_in, output [7:0] scan_out,
  input bist_start, output bist_done, output bist_fail);
  assign {s0_ready, s1_ready, rec_valid, hresp, bist_done, bist_fail} = 6'b0;
  assign hreadyout = 1'b1;
  assign hrdata = 32'h52454305;
  assign rec_data = 64'h0;
  assign scan_out = 8'h0;
endmodule
