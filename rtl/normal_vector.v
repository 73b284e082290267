// Five multiply-accumulators that correlate the weighted samples of a frame with
// the five template fields. A sample and its template word are registered, the
// five products are reduced to carry-save pairs in the next cycle, and the pairs
// are folded into carry-save accumulators in the third. The accumulators are
// added out once, in a fourth cycle after the last sample, so that no carry
// chain sits inside the accumulation loop.
module normal_vector #(parameter META_W = 50) (
  input clk,
  input reset_n,
  input scan_en,
  input w_valid,
  input w_first,
  input w_last,
  input signed [20:0] w_value,
  input [63:0] tmpl_word,
  input [META_W-1:0] meta_in,
  output b_valid,
  output [159:0] b_vector,
  output [META_W-1:0] meta_out
);

  localparam NV_LATENCY = 4;

  // stage flags
  reg [1:0] valid;
  reg [1:0] first;
  reg [NV_LATENCY-1:0] last;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 2'd0;
      first <= 2'd0;
      last <= {NV_LATENCY{1'b0}};
    end else begin
      valid <= {valid[0], w_valid};
      first <= {first[0], w_valid & w_first};
      last <= {last[NV_LATENCY-2:0], w_valid & w_last};
    end
  end

  assign b_valid = last[NV_LATENCY-1];

  // sample and template register
  wire input_gated;
  reg [20:0] sample;
  reg [59:0] template_fields;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(w_valid),
    .test_enable(scan_en),
    .gated_clk(input_gated)
  );

  always @(posedge input_gated) begin
    sample <= w_value;
    template_fields <= tmpl_word[59:0];
  end

  // frame data for the solver
  wire meta_gated;
  reg [META_W-1:0] meta;

  clock_gate u_meta_gate (
    .clk(clk),
    .enable(w_valid & w_last),
    .test_enable(scan_en),
    .gated_clk(meta_gated)
  );

  always @(posedge meta_gated) begin
    meta <= meta_in;
  end

  assign meta_out = meta;

  wire pair_gated;
  wire sum_gated;

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(valid[0]),
    .test_enable(scan_en),
    .gated_clk(pair_gated)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(valid[1]),
    .test_enable(scan_en),
    .gated_clk(sum_gated)
  );

  wire total_gated;

  clock_gate u_total_gate (
    .clk(clk),
    .enable(last[NV_LATENCY-2]),
    .test_enable(scan_en),
    .gated_clk(total_gated)
  );

  genvar field;
  generate
    for (field = 0; field < 5; field = field + 1) begin : fields
      wire [35:0] sum_row;
      wire [35:0] carry_row;
      reg [35:0] sum_pair;
      reg [35:0] carry_pair;
      reg [35:0] total_sum;
      reg [35:0] total_carry;
      reg [35:0] total;

      template_multiplier u_product (
        .coefficient(template_fields[12 * field +: 12]),
        .value(sample),
        .sum(sum_row),
        .carry(carry_row)
      );

      always @(posedge pair_gated) begin
        sum_pair <= sum_row;
        carry_pair <= carry_row;
      end

      // accumulate in carry-save form, restarting on the first sample
      wire [35:0] start_sum = first[1] ? 36'd0 : total_sum;
      wire [35:0] start_carry = first[1] ? 36'd0 : total_carry;
      wire [35:0] level_sum = start_sum ^ start_carry ^ sum_pair;
      wire [35:0] level_carry = ((start_sum & start_carry) | (start_sum & sum_pair) | (start_carry & sum_pair)) << 1;

      always @(posedge sum_gated) begin
        total_sum <= level_sum ^ level_carry ^ carry_pair;
        total_carry <= ((level_sum & level_carry) | (level_sum & carry_pair) | (level_carry & carry_pair)) << 1;
      end

      // final add after the last sample
      always @(posedge total_gated) begin
        total <= total_sum + total_carry;
      end

      assign b_vector[32 * field +: 32] = {{2{total[35]}}, total[35:6]};
    end
  endgenerate

endmodule
