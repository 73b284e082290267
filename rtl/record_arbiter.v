// Record FIFOs of both lanes and the round-robin arbiter onto the record port.
// When both FIFOs hold a record, the lane that did not load the output register
// last goes first (lane 0 after reset). The output register is reloaded in the
// cycle its record leaves, so a steady stream needs no idle cycle.
module record_arbiter (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         lane0_valid,
  input  [63:0] lane0_data,
  input         lane1_valid,
  input  [63:0] lane1_data,
  output        rec_valid,
  output [63:0] rec_data,
  input         rec_ready,
  output        record_sent0,
  output        record_sent1,
  output        records_empty
);

  wire        empty0;
  wire        empty1;
  wire [63:0] head0;
  wire [63:0] head1;
  wire        output_clk;
  reg         valid_q;
  reg  [63:0] data_q;
  reg         last_lane;
  reg         sent0_q;
  reg         sent1_q;

  wire moving = valid_q & rec_ready;
  wire load = (~valid_q | rec_ready) & ~(empty0 & empty1);
  wire pick1 = ~empty1 & (empty0 | ~last_lane);

  record_fifo u_fifo0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (lane0_valid),
    .write_data (lane0_data),
    .read       (load & ~pick1),
    .read_data  (head0),
    .empty      (empty0)
  );

  record_fifo u_fifo1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (lane1_valid),
    .write_data (lane1_data),
    .read       (load & pick1),
    .read_data  (head1),
    .empty      (empty1)
  );

  // output register
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      last_lane <= 1'b1;
      sent0_q <= 1'b0;
      sent1_q <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        last_lane <= pick1;
      end else if (moving) begin
        valid_q <= 1'b0;
      end
      sent0_q <= moving & ~last_lane;
      sent1_q <= moving & last_lane;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk)
    data_q <= pick1 ? head1 : head0;

  assign rec_valid = valid_q;
  assign rec_data = data_q;
  assign record_sent0 = sent0_q;
  assign record_sent1 = sent1_q;
  assign records_empty = empty0 & empty1 & ~valid_q;

endmodule
