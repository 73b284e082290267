// Signed 12 x 21 product of the normal vector as a carry-save pair
module template_multiplier (
  input [11:0] coefficient,
  input [20:0] value,
  output [35:0] sum,
  output [35:0] carry
);

  // The pair is formed at the accumulator width, so that it adds up to the
  // sign-extended product there.
  localparam WIDTH = 36;

  wire [WIDTH-1:0] single = {{(WIDTH - 21){value[20]}}, value};
  wire [WIDTH-1:0] double = {single[WIDTH-2:0], 1'b0};

  // radix-4 Booth rows
  reg [WIDTH-1:0] rows [0:6];
  reg [WIDTH-1:0] negatives;
  reg [WIDTH-1:0] magnitude;
  reg low_bit;
  reg pick_one;
  reg pick_two;
  integer digit;

  always @* begin
    negatives = {WIDTH{1'b0}};
    for (digit = 0; digit < 6; digit = digit + 1) begin
      low_bit = (digit == 0) ? 1'b0 : coefficient[2 * digit - 1];
      pick_one = coefficient[2 * digit] ^ low_bit;
      pick_two = (coefficient[2 * digit + 1] & ~coefficient[2 * digit] & ~low_bit) | (~coefficient[2 * digit + 1] & coefficient[2 * digit] & low_bit);
      magnitude = ({WIDTH{pick_one}} & single) | ({WIDTH{pick_two}} & double);
      rows[digit] = (magnitude ^ {WIDTH{coefficient[2 * digit + 1]}}) << (2 * digit);
      negatives[2 * digit] = coefficient[2 * digit + 1];
    end
    rows[6] = negatives;
  end

  // carry-save tree, 7 rows to 2
  wire [WIDTH-1:0] sum_a = rows[0] ^ rows[1] ^ rows[2];
  wire [WIDTH-1:0] carry_a = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  wire [WIDTH-1:0] sum_b = rows[3] ^ rows[4] ^ rows[5];
  wire [WIDTH-1:0] carry_b = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  wire [WIDTH-1:0] sum_c = sum_a ^ carry_a ^ sum_b;
  wire [WIDTH-1:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  wire [WIDTH-1:0] sum_d = sum_c ^ carry_c ^ carry_b;
  wire [WIDTH-1:0] carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
  wire [WIDTH-1:0] sum_e = sum_d ^ carry_d ^ rows[6];
  wire [WIDTH-1:0] carry_e = ((sum_d & carry_d) | (sum_d & rows[6]) | (carry_d & rows[6])) << 1;

  assign sum = sum_e;
  assign carry = carry_e;

endmodule
