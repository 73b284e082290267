// BIST collar beside one macro.
// It turns the broadcast March command into accesses on the macro's own BIST
// port, counting the address itself, and compares the read register against the
// expected solid word two cycles after each read, with a sticky fail flag.
// A_BIST_EN changes only when the BIST port is idle in the cycles on both sides.
module bist_collar (
  input        clk,
  input        reset_n,
  input        reset_sync_n,
  input        scan_en,
  input  [7:0] command,
  input        functional_access,
  input        read_ones,
  input        read_zeros,
  output       bist_enable,
  output       bist_select,
  output       bist_write,
  output       bist_read,
  output [7:0] bist_address,
  output       bist_data,
  output       fail
);

  // command bits
  localparam ENABLE = 0;
  localparam ACCESS = 1;
  localparam WRITE  = 2;
  localparam DATA   = 3;
  localparam FIRST  = 4;
  localparam NEXT   = 5;
  localparam DOWN   = 6;
  localparam CLEAR  = 7;

  wire       collar_clk;
  reg        enable_q;
  reg        select_q;
  reg        write_q;
  reg        read_q;
  reg        data_q;
  reg  [7:0] address_q;
  reg        compare_q1;
  reg        compare_q2;
  reg        expect_q1;
  reg        expect_q2;
  reg        fail_q;

  // A synchronous reset acts as an idle command, so a reset during BIST
  // still leaves the macro idle around the A_BIST_EN change.
  wire command_access = command[ACCESS] & reset_sync_n;
  wire command_enable = command[ENABLE] & reset_sync_n;
  wire mismatch = expect_q2 ? ~read_ones : ~read_zeros;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (command[ENABLE] | command[CLEAR] | enable_q | ~reset_sync_n),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // macro BIST port
  always @(posedge collar_clk) begin
    if (!select_q && !command_access)
      enable_q <= command_enable;
    select_q <= command_access;
    write_q <= command_access & command[WRITE];
    read_q <= command_access & ~command[WRITE];
    data_q <= command[DATA];
  end

  // address counter
  always @(posedge collar_clk) begin
    if (command[FIRST])
      address_q <= command[DOWN] ? 8'hff : 8'h00;
    else if (command[NEXT])
      address_q <= command[DOWN] ? address_q - 8'd1 : address_q + 8'd1;
  end

  // compare two cycles after the read
  always @(posedge collar_clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_q1 <= 1'b0;
      compare_q2 <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      compare_q1 <= read_q;
      compare_q2 <= compare_q1;
      if (command[CLEAR])
        fail_q <= 1'b0;
      else if (compare_q2 && mismatch)
        fail_q <= 1'b1;
    end
  end

  always @(posedge collar_clk) begin
    expect_q1 <= data_q;
    expect_q2 <= expect_q1;
  end

  assign bist_enable = enable_q;
  assign bist_select = select_q;
  assign bist_write = write_q;
  assign bist_read = read_q;
  assign bist_address = address_q;
  assign bist_data = data_q;
  assign fail = fail_q;

  // The macro must be idle in the cycle before and the cycle after every
  // change of A_BIST_EN, on its functional and on its BIST port.
  wire macro_busy = functional_access | select_q;

  switch_idle: assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    enable_q == $past(enable_q) || (!$past(macro_busy) && !macro_busy)
  );

endmodule
