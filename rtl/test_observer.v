// Test-mode observation of the inputs of one macro.
// In the scan test the macro is a black box, so the logic that only feeds its
// inputs could not be seen. In test mode every observed bit is folded by
// exclusive-or into a small signature register, which the scan chains load and
// unload like any other register. Bit i goes to signature bit i mod WIDTH, so
// neighbouring address and data bits never share a signature bit. Outside test
// mode the register's clock is gated off and nothing reads it.
module test_observer #(
  parameter INPUTS = 8,
  parameter WIDTH  = 8
) (
  input              clk,
  input              reset_n,
  input              test_mode,
  input              scan_en,
  input [INPUTS-1:0] observed
);

  wire                   observe_clk;
  reg  [WIDTH-1:0]       fold;
  (* keep *) reg [WIDTH-1:0] signature;
  integer                bit_index;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (observe_clk)
  );

  always @(*) begin
    fold = {WIDTH{1'b0}};
    for (bit_index = 0; bit_index < INPUTS; bit_index = bit_index + 1)
      fold[bit_index % WIDTH] = fold[bit_index % WIDTH] ^ observed[bit_index];
  end

  // Kept although unread in the RTL: the scan chains read it after placement.
  always @(posedge observe_clk or negedge reset_n) begin
    if (!reset_n)
      signature <= {WIDTH{1'b0}};
    else
      signature <= fold;
  end

endmodule
