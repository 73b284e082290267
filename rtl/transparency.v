// Transparency correction and record formatting of one fit lane.
// The transparency word of the channel and time slot is read at the header,
// and the corrected factor C is ready about seven cycles later, long before
// the fit's metadata leaves for the normal vector. Each solved fit then takes
// three cycles: the two halves of a_0 * C with the pile-up search, the sum
// with rounding, and saturation into the record register.
module transparency #(
  parameter LANE = 0
) (
  input clk,
  input reset_n,
  input reset_sync_n,
  input scan_en,

  input frame_start,
  input [15:0] frame_header,
  input [3:0] frame_channel,

  output xpt_rd,
  output [7:0] xpt_addr,
  input [31:0] xpt_rdata,

  output [16:0] frame_factor,

  input fit_valid,
  input [159:0] fit_amplitudes,
  input [41:0] fit_meta,
  input fit_update,
  output record_format,

  output rec_valid,
  output [63:0] rec_data
);

  // Transparency word read
  reg xpt_rd_q;
  reg [7:0] xpt_addr_q;

  always @(posedge clk) begin
    if (!reset_sync_n) begin
      xpt_rd_q <= 1'b0;
      xpt_addr_q <= 8'd0;
    end else begin
      xpt_rd_q <= frame_start;
      if (frame_start)
        xpt_addr_q <= {frame_channel, frame_header[15:12]};
    end
  end

  reg xpt_wait;
  reg xpt_data;
  reg slope_valid;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      xpt_wait <= 1'b0;
      xpt_data <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      xpt_wait <= xpt_rd_q;
      xpt_data <= xpt_wait;
      slope_valid <= xpt_data;
    end
  end

  // Slope times fine time, in two halves of the fine time
  wire signed [15:0] slope = xpt_rdata[31:16];
  wire [11:0] fine_time = frame_header[11:0];
  wire signed [21:0] slope_low_next = slope * $signed({1'b0, fine_time[5:0]});
  wire signed [21:0] slope_high_next = slope * $signed({1'b0, fine_time[11:6]});

  wire slope_clk;
  reg signed [21:0] slope_low;
  reg signed [21:0] slope_high;
  reg [15:0] factor_base;

  clock_gate u_slope_gate (
    .clk(clk),
    .enable(xpt_data),
    .test_enable(scan_en),
    .gated_clk(slope_clk)
  );

  always @(posedge slope_clk) begin
    slope_low <= slope_low_next;
    slope_high <= slope_high_next;
    factor_base <= xpt_rdata[15:0];
  end

  // C = F + ((K * t) >>> 12), taken as one sum because F * 4096 has no low bits
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [29:0] factor_sum = {{8{slope_low[21]}}, slope_low} + {{2{slope_high[21]}}, slope_high, 6'd0} + {2'd0, factor_base, 12'd0};
  /* verilator lint_on UNUSEDSIGNAL */

  wire factor_clk;
  reg [16:0] factor_q;

  clock_gate u_factor_gate (
    .clk(clk),
    .enable(slope_valid),
    .test_enable(scan_en),
    .gated_clk(factor_clk)
  );

  always @(posedge factor_clk)
    factor_q <= factor_sum[29] ? 17'd0 : factor_sum[28:12];

  // Energy partial products and pile-up pairs
  wire signed [31:0] amplitude0 = fit_amplitudes[31:0];
  wire [16:0] fit_factor = fit_meta[41:25];
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [41:0] energy_low_next = amplitude0 * $signed({1'b0, fit_factor[8:0]});
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [40:0] energy_high_next = amplitude0 * $signed({1'b0, fit_factor[16:9]});

  wire [31:0] magnitude1 = fit_amplitudes[63] ? (32'd0 - fit_amplitudes[63:32]) : fit_amplitudes[63:32];
  wire [31:0] magnitude2 = fit_amplitudes[95] ? (32'd0 - fit_amplitudes[95:64]) : fit_amplitudes[95:64];
  wire [31:0] magnitude3 = fit_amplitudes[127] ? (32'd0 - fit_amplitudes[127:96]) : fit_amplitudes[127:96];
  wire [31:0] magnitude4 = fit_amplitudes[159] ? (32'd0 - fit_amplitudes[159:128]) : fit_amplitudes[159:128];
  wire pick2 = (magnitude2 > magnitude1);
  wire pick4 = (magnitude4 > magnitude3);

  wire stage_a_clk;
  reg stage_a_valid;
  reg [32:0] energy_low;
  reg signed [40:0] energy_high;
  reg [31:0] pair_low;
  reg pair_low_second;
  reg [31:0] pair_high;
  reg pair_high_second;
  reg [24:0] meta_q;

  clock_gate u_stage_a_gate (
    .clk(clk),
    .enable(fit_valid),
    .test_enable(scan_en),
    .gated_clk(stage_a_clk)
  );

  always @(posedge stage_a_clk) begin
    energy_low <= energy_low_next[41:9];
    energy_high <= energy_high_next;
    pair_low <= pick2 ? magnitude2 : magnitude1;
    pair_low_second <= pick2;
    pair_high <= pick4 ? magnitude4 : magnitude3;
    pair_high_second <= pick4;
    meta_q <= fit_meta[24:0];
  end

  // Energy sum with rounding. Bits 8:0 of the low half are dropped because
  // they can't carry, and bits 13:9 with the rounding constant only give a
  // carry of up to 2 into the kept bits 49:14.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [6:0] energy_round = {2'd0, energy_low[4:0]} + {2'd0, energy_high[4:0]} + 7'd16;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [35:0] energy_sum = {{8{energy_low[32]}}, energy_low[32:5]} + energy_high[40:5] + {34'd0, energy_round[6:5]};

  // pile-up choice
  wire pick_high = (pair_high > pair_low);
  wire [23:0] pile_magnitude = pick_high ? pair_high[31:8] : pair_low[31:8];
  wire [2:0] pile_position = pick_high ? (pair_high_second ? 3'd4 : 3'd3) : (pair_low_second ? 3'd2 : 3'd1);
  wire [11:0] pile_amplitude = (pile_magnitude[23:12] != 12'd0) ? 12'hFFF : pile_magnitude[11:0];

  wire stage_b_clk;
  reg stage_b_valid;
  reg [35:0] energy_q;
  reg [11:0] pile_amplitude_q;
  reg [2:0] pile_position_q;

  clock_gate u_stage_b_gate (
    .clk(clk),
    .enable(stage_a_valid),
    .test_enable(scan_en),
    .gated_clk(stage_b_clk)
  );

  always @(posedge stage_b_clk) begin
    energy_q <= energy_sum;
    pile_amplitude_q <= pile_amplitude;
    pile_position_q <= pile_position;
  end

  // Record with the energy saturated to 22 bits
  wire energy_fits = (energy_q[35:21] == {15{energy_q[21]}});
  wire [21:0] energy_record = energy_fits ? energy_q[21:0] : (energy_q[35] ? 22'h200000 : 22'h1FFFFF);
  wire lane_bit = (LANE != 0);

  wire record_clk;
  reg record_valid_q;
  reg [63:0] record_q;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(stage_b_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always @(posedge record_clk)
    record_q <= {lane_bit, meta_q[19:16], meta_q[15:0], energy_record, pile_amplitude_q, pile_position_q, meta_q[24:23], meta_q[22], meta_q[21], fit_update, meta_q[20]};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      stage_a_valid <= fit_valid;
      stage_b_valid <= stage_a_valid;
      record_valid_q <= stage_b_valid;
    end
  end

  assign xpt_rd = xpt_rd_q;
  assign xpt_addr = xpt_addr_q;
  assign frame_factor = factor_q;
  assign record_format = stage_b_valid;
  assign rec_valid = record_valid_q;
  assign rec_data = record_q;

endmodule
