// One chain of one scan flop, beside a flop without a scan input and an instance with parameters,
// which the tracer does not read
module unread_case (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_q;
  wire plain_q;

  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .SCD(scan_in[0]), .SCE(1'b1), .RESET_B(1'b1), .Q(first_q));
  sg13g2_buf_1 link (.A(first_q), .X(scan_out[0]));
  sg13g2_dfrbpq_1 plain (.CLK(clk), .D(first_q), .RESET_B(1'b1), .Q(plain_q));
  sg13g2_sdfrbpq_1 #(.DELAY(1)) tuned (.CLK(clk), .D(plain_q), .SCD(plain_q), .SCE(1'b0), .RESET_B(1'b1), .Q());
endmodule
