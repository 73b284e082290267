// Test clock mux, built from one kit cell so that the clock tree sees a fixed gate
module clock_mux (
  input  functional_clk,
  input  test_clk,
  input  test_mode,
  output muxed_clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (muxed_clk)
  );

endmodule
