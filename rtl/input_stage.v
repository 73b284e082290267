// Sample port, frame parser and per-frame flags of one fit lane.
// We register every word at the port and track the frame position at the
// handshake itself, so s_ready can be a register that already knows the next
// cycle. Samples leave two cycles after acceptance with their frame channel,
// and the frame flags, gain case and Cholesky base are held for the fit from
// the cycle after the last sample until the next frame ends.
module input_stage (
  input clk,
  input reset_n,
  input scan_en,

  input [15:0] s_data,
  input [3:0] s_chan,
  input s_sof,
  input s_valid,
  output s_ready,

  input hold_headers,
  input sums_loading,
  input record_sent,
  input pedestal_busy,

  output header_take,
  output frame_start,
  output [15:0] frame_header,
  output [3:0] frame_channel,

  output sample_valid,
  output [3:0] sample_index,
  output [11:0] sample_code,
  output [1:0] sample_gain,
  output [3:0] sample_channel,

  output [32:0] fit_meta,
  output [15:0] discard_count,
  output lane_idle
);

  // Handshake and frame position
  reg ready_q;
  reg expect_sample;
  reg [3:0] sample_count;
  reg [3:0] header_gap;
  reg [3:0] fits_alive;
  reg [15:0] discard_q;

  wire accept = s_valid & ready_q;
  wire take_header = accept & ~expect_sample & s_sof;
  wire take_discard = accept & ~expect_sample & ~s_sof;
  wire take_sample = accept & expect_sample;
  wire take_last = take_sample & (sample_count == 4'd9);

  wire expect_next = take_header | (expect_sample & ~take_last);
  wire [3:0] gap_next = take_header ? 4'd11 : (header_gap == 4'd0 ? 4'd0 : header_gap - 4'd1);
  wire [3:0] alive_next = fits_alive + {3'd0, take_header} - {3'd0, record_sent};
  wire header_allowed = (gap_next == 4'd0) & ~alive_next[3] & ~sums_loading & ~hold_headers;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      expect_sample <= 1'b0;
      sample_count <= 4'd0;
      header_gap <= 4'd0;
      fits_alive <= 4'd0;
    end else begin
      ready_q <= expect_next | header_allowed;
      expect_sample <= expect_next;
      if (take_header)
        sample_count <= 4'd0;
      else if (take_sample)
        sample_count <= sample_count + 4'd1;
      header_gap <= gap_next;
      fits_alive <= alive_next;
    end
  end

  // Discarded words, saturating
  wire discard_clk;

  clock_gate u_discard_gate (
    .clk(clk),
    .enable(take_discard & (discard_q != 16'hFFFF)),
    .test_enable(scan_en),
    .gated_clk(discard_clk)
  );

  always @(posedge discard_clk or negedge reset_n) begin
    if (!reset_n)
      discard_q <= 16'd0;
    else
      discard_q <= discard_q + 16'd1;
  end

  // Port register, loaded with the words that a later stage reads
  reg [15:0] port_data;
  reg [3:0] port_chan;
  reg port_sof;
  reg [3:0] port_index;
  reg port_header;
  reg port_sample;
  wire port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(take_header | take_sample),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always @(posedge port_clk) begin
    port_data <= s_data;
    port_chan <= s_chan;
    port_sof <= s_sof;
    port_index <= sample_count;
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_header <= 1'b0;
      port_sample <= 1'b0;
    end else begin
      port_header <= take_header;
      port_sample <= take_sample;
    end
  end

  // Frame header, held until the next header
  wire header_clk;
  reg [15:0] header_q;
  reg [3:0] channel_q;
  reg frame_start_q;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(port_header),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always @(posedge header_clk) begin
    header_q <= port_data;
    channel_q <= port_chan;
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      frame_start_q <= 1'b0;
    else
      frame_start_q <= port_header;
  end

  // Per-sample flags
  wire [11:0] port_code = port_data[11:0];
  wire [1:0] port_gain = port_data[13:12];
  wire [1:0] port_effective = (port_gain == 2'd3) ? 2'd2 : port_gain;
  wire port_first = (port_index == 4'd0);
  wire port_saturated = (port_effective == 2'd2) & (port_code == 12'hFFF);
  wire port_error = (port_gain == 2'd3) | port_sof;

  reg [1:0] first_gain;
  reg gain_switch;
  reg saturation;
  reg frame_error;
  reg [1:0] highest_gain;
  wire sample_clk;

  // flags and sample stage load with each accepted sample
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(port_sample),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always @(posedge sample_clk or negedge reset_n) begin
    if (!reset_n) begin
      first_gain <= 2'd0;
      gain_switch <= 1'b0;
      saturation <= 1'b0;
      frame_error <= 1'b0;
      highest_gain <= 2'd0;
    end else begin
      if (port_first) begin
        first_gain <= port_gain;
        gain_switch <= 1'b0;
        saturation <= port_saturated;
        frame_error <= port_error;
        highest_gain <= port_effective;
      end else begin
        gain_switch <= gain_switch | (port_gain != first_gain);
        saturation <= saturation | port_saturated;
        frame_error <= frame_error | port_error;
        if (port_effective > highest_gain)
          highest_gain <= port_effective;
      end
    end
  end

  // Sample stage
  reg sample_valid_q;
  reg [3:0] sample_index_q;
  reg [11:0] sample_code_q;
  reg [1:0] sample_gain_q;
  reg [3:0] sample_channel_q;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      sample_valid_q <= 1'b0;
    else
      sample_valid_q <= port_sample;
  end

  always @(posedge sample_clk) begin
    sample_index_q <= port_index;
    sample_code_q <= port_code;
    sample_gain_q <= port_gain;
    sample_channel_q <= channel_q;
  end

  // Fit metadata, held from the frame end
  wire frame_end = sample_valid_q & (sample_index_q == 4'd9);
  wire [1:0] gain_case = saturation ? 2'd3 : highest_gain;
  wire [7:0] chol_base = {channel_q, 4'd0} + {2'd0, channel_q, 2'd0} + {4'd0, gain_case, 2'd0} + {6'd0, gain_case};
  wire channel_error = (channel_q >= 4'd12);

  wire meta_clk;
  reg [32:0] meta_q;

  clock_gate u_meta_gate (
    .clk(clk),
    .enable(frame_end),
    .test_enable(scan_en),
    .gated_clk(meta_clk)
  );

  always @(posedge meta_clk)
    meta_q <= {chol_base, gain_case, gain_switch, saturation, frame_error | channel_error, channel_q, header_q};

  assign s_ready = ready_q;
  assign header_take = take_header;
  assign frame_start = frame_start_q;
  assign frame_header = header_q;
  assign frame_channel = channel_q;
  assign sample_valid = sample_valid_q;
  assign sample_index = sample_index_q;
  assign sample_code = sample_code_q;
  assign sample_gain = sample_gain_q;
  assign sample_channel = sample_channel_q;
  assign fit_meta = meta_q;
  assign discard_count = discard_q;
  assign lane_idle = ~expect_sample & (fits_alive == 4'd0) & ~pedestal_busy;

endmodule
