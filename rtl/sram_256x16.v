// 256 x 16 pedestal macro with its clock gate, read register and BIST collar
module sram_256x16 (
  input         clk,
  input         reset_n,
  input         reset_sync_n,
  input         test_mode,
  input         scan_en,
  input         read,
  input         write,
  input  [7:0]  address,
  input  [15:0] write_data,
  output [15:0] read_data,
  input  [7:0]  bist_command,
  output        bist_fail
);

  wire        macro_clk;
  wire        access;
  wire        clock_enable;
  wire        register_clk;
  wire [15:0] macro_data;
  wire        bist_enable;
  wire        bist_select;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_address;
  wire        bist_data;
  reg         read_pending;
  reg  [15:0] read_register;

  assign access = read | write;
  assign clock_enable = access | bist_select;

  // one gate for both macro clocks
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // read register, loaded the cycle after a read
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      read_pending <= 1'b0;
    else
      read_pending <= read | bist_read;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always @(posedge register_clk)
    read_register <= macro_data;

  assign read_data = read_register;

  bist_collar u_collar (
    .clk               (clk),
    .reset_n           (reset_n),
    .reset_sync_n      (reset_sync_n),
    .scan_en           (scan_en),
    .command           (bist_command),
    .functional_access (access),
    .read_ones         (&read_register),
    .read_zeros        (~|read_register),
    .bist_enable       (bist_enable),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .fail              (bist_fail)
  );

  // macro inputs, seen in test mode
  test_observer #(
    .INPUTS (41),
    .WIDTH  (8)
  ) u_observer (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .observed  ({clock_enable, access, write, read, address, write_data,
                 bist_enable, bist_select, bist_write, bist_read, bist_address, bist_data})
  );

endmodule
