// Two-stage 13 x 32 signed multiplier of the triangular solver. Each stage
// register bank is clocked only in cycles whose result a later step reads;
// GATED_PRODUCT = 0 keeps the product register on the free clock.
module solver_multiplier #(parameter GATED_PRODUCT = 1) (
  input clk,
  input scan_en,
  input stage_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input product_load,
  /* verilator lint_on UNUSEDSIGNAL */
  input [12:0] coefficient,
  input [31:0] value,
  output reg [33:0] product
);

  // The solver keeps bits 39:8 or 41:10 of the product, so only bits 41:0 are
  // formed, and the first stage already folds bits 7:0 into one carry.
  localparam WIDTH = 42;

  wire [13:0] recode = {coefficient[12], coefficient};
  wire [WIDTH-1:0] single = {{(WIDTH - 32){value[31]}}, value};
  wire [WIDTH-1:0] double = {single[WIDTH-2:0], 1'b0};

  // radix-4 Booth rows
  reg [WIDTH-1:0] rows [0:7];
  reg [WIDTH-1:0] negatives;
  reg [WIDTH-1:0] magnitude;
  reg low_bit;
  reg pick_one;
  reg pick_two;
  integer digit;

  always @* begin
    negatives = {WIDTH{1'b0}};
    for (digit = 0; digit < 7; digit = digit + 1) begin
      low_bit = (digit == 0) ? 1'b0 : recode[2 * digit - 1];
      pick_one = recode[2 * digit] ^ low_bit;
      pick_two = (recode[2 * digit + 1] & ~recode[2 * digit] & ~low_bit) | (~recode[2 * digit + 1] & recode[2 * digit] & low_bit);
      magnitude = ({WIDTH{pick_one}} & single) | ({WIDTH{pick_two}} & double);
      rows[digit] = (magnitude ^ {WIDTH{recode[2 * digit + 1]}}) << (2 * digit);
      negatives[2 * digit] = recode[2 * digit + 1];
    end
    rows[7] = negatives;
  end

  // carry-save tree, 8 rows to 2
  wire [WIDTH-1:0] sum_a = rows[0] ^ rows[1] ^ rows[2];
  wire [WIDTH-1:0] carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  wire [WIDTH-1:0] sum_b = rows[3] ^ rows[4] ^ rows[5];
  wire [WIDTH-1:0] carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  wire [WIDTH-1:0] sum_c = sum_a ^ carry_a ^ sum_b;
  wire [WIDTH-1:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  wire [WIDTH-1:0] sum_d = carry_b ^ rows[6] ^ rows[7];
  wire [WIDTH-1:0] carry_d = ((carry_b & rows[6]) | (carry_b & rows[7]) | (rows[6] & rows[7])) << 1;
  wire [WIDTH-1:0] sum_e = sum_c ^ carry_c ^ sum_d;
  wire [WIDTH-1:0] carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
  wire [WIDTH-1:0] sum_f = sum_e ^ carry_e ^ carry_d;
  wire [WIDTH-1:0] carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;

  wire [8:0] low = {1'b0, sum_f[7:0]} + {1'b0, carry_f[7:0]};

  // stage registers
  wire stage_clk;
  reg [33:0] sum_row;
  reg [33:0] carry_row;
  reg low_carry;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    sum_row <= sum_f[WIDTH-1:8];
    carry_row <= carry_f[WIDTH-1:8];
    low_carry <= low[8];
  end

  // carry-in folded into one adder
  wire [34:0] total = {sum_row, 1'b1} + {carry_row, low_carry};

  wire product_clk;

  generate
    if (GATED_PRODUCT) begin : gated
      clock_gate u_product_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(product_clk)
      );
    end else begin : free
      assign product_clk = clk;
    end
  endgenerate

  always @(posedge product_clk) begin
    product <= total[34:1];
  end

endmodule
