// Pedestal subtraction, gain weighting and pedestal tracking of one fit lane.
// The three running sums of the frame's channel are read at the header, and
// each sample has its gain's sum subtracted and is weighted by that gain's
// ratio in a fixed pipeline that ends in the transfer register. Quiet frames
// update their gain's history and sum by a read-modify-write, and the sums are
// recomputed from the histories after reset and when an update bit falls.
module pedestal_tracker (
  input clk,
  input reset_n,
  input reset_sync_n,
  input scan_en,

  input [35:0] thresh,
  input [47:0] ratio,
  input [11:0] update_bits,
  input hold_headers,
  input host_waiting,

  input header_take,
  input [3:0] header_channel,

  input sample_valid,
  input [3:0] sample_index,
  input [11:0] sample_code,
  input [1:0] sample_gain,
  input [3:0] sample_channel,

  output w_valid,
  output w_first,
  output w_last,
  output [20:0] w_value,

  output tmpl_rd,
  output [7:0] tmpl_addr,

  output [2:0] ped_rd,
  output [2:0] ped_wr,
  output [23:0] ped_addr,
  output [47:0] ped_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input [47:0] ped_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [2:0] ped_rmw_open,

  input record_format,
  output fit_update,

  output sums_loading,
  output recompute_busy,
  output pedestal_busy
);

  localparam [2:0] TAG_NONE = 3'd0;
  localparam [2:0] TAG_HEADER = 3'd1;
  localparam [2:0] TAG_HISTORY = 3'd2;
  localparam [2:0] TAG_SUM = 3'd3;
  localparam [2:0] TAG_RECOMPUTE = 3'd4;
  localparam [2:0] TAG_AHEAD = 3'd5;

  localparam [2:0] RMW_IDLE = 3'd0;
  localparam [2:0] RMW_READ_HISTORY = 3'd1;
  localparam [2:0] RMW_READ_SUM = 3'd2;
  localparam [2:0] RMW_WRITE_BASELINE = 3'd3;
  localparam [2:0] RMW_WRITE_SUM = 3'd4;

  // Read data tags, aligned with the request, then with the read data
  reg [2:0] tag_issue;
  reg [2:0] tag_wait;
  reg [2:0] tag_data;

  reg [2:0] ped_rd_q;
  reg [2:0] ped_wr_q;
  reg [7:0] ped_addr_q;
  reg [47:0] ped_wdata_q;
  reg stale_window;

  // Forwarded sum of the last quiet frame
  reg [14:0] fwd_sum;
  reg [1:0] fwd_gain;
  reg [3:0] fwd_channel;
  reg fwd_valid;
  reg header_stale_wait;
  reg header_stale_data;
  reg [3:0] header_channel_wait;
  reg [3:0] header_channel_data;

  wire header_data = (tag_data == TAG_HEADER);
  wire fwd_hit = header_data & header_stale_data & fwd_valid & (fwd_channel == header_channel_data);
  wire [14:0] read_sum0 = (fwd_hit && fwd_gain == 2'd0) ? fwd_sum : ped_rdata[14:0];
  wire [14:0] read_sum1 = (fwd_hit && fwd_gain == 2'd1) ? fwd_sum : ped_rdata[30:16];
  wire [14:0] read_sum2 = (fwd_hit && fwd_gain == 2'd2) ? fwd_sum : ped_rdata[46:32];

  // Running sums of the frame, read at its header. Every sample of the frame
  // has its gain's sum from these subtracted.
  wire sums_clk;
  reg [14:0] rc_acc0;
  reg [14:0] rc_acc1;
  reg [14:0] rc_acc2;
  reg [14:0] sum0;
  reg [14:0] sum1;
  reg [14:0] sum2;
  reg [3:0] sums_channel;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(header_data),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  always @(posedge sums_clk) begin
    sum0 <= read_sum0;
    sum1 <= read_sum1;
    sum2 <= read_sum2;
  end

  always @(posedge sums_clk or negedge reset_n) begin
    if (!reset_n)
      sums_channel <= 4'd0;
    else
      sums_channel <= header_channel_data;
  end

  // A recomputation's sum write of the frame's channel after its header is
  // kept apart from the frame's sums. The frame's update and the sum it
  // forwards to a next frame of the channel take the recomputed sum instead.
  wire rc_inject;
  wire landed_clk;
  reg [14:0] landed0;
  reg [14:0] landed1;
  reg [14:0] landed2;
  reg rc_landed;

  clock_gate u_landed_gate (
    .clk(clk),
    .enable(rc_inject),
    .test_enable(scan_en),
    .gated_clk(landed_clk)
  );

  always @(posedge landed_clk) begin
    landed0 <= rc_acc0;
    landed1 <= rc_acc1;
    landed2 <= rc_acc2;
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      rc_landed <= 1'b0;
    else if (header_data)
      rc_landed <= 1'b0;
    else if (rc_inject)
      rc_landed <= 1'b1;
  end

  // Subtraction, using the read data directly for a sample that arrives with it
  wire [1:0] effective = (sample_gain == 2'd3) ? 2'd2 : sample_gain;
  wire [14:0] sum0_now = header_data ? read_sum0 : sum0;
  wire [14:0] sum1_now = header_data ? read_sum1 : sum1;
  wire [14:0] sum2_now = header_data ? read_sum2 : sum2;
  wire [14:0] sum_select = (effective == 2'd0) ? sum0_now : ((effective == 2'd1) ? sum1_now : sum2_now);
  wire [15:0] difference = {1'b0, sample_code, 3'd0} - {1'b0, sum_select};

  reg diff_valid;
  reg signed [15:0] diff_q;
  reg [1:0] diff_gain;
  reg [3:0] diff_index;
  reg [3:0] diff_channel;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      diff_valid <= 1'b0;
    else
      diff_valid <= sample_valid;
  end

  // Each pipeline bank loads with the valid bit of the stage before it.
  wire diff_clk;

  clock_gate u_diff_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(diff_clk)
  );

  always @(posedge diff_clk) begin
    diff_q <= difference;
    diff_gain <= effective;
    diff_index <= sample_index;
    diff_channel <= sample_channel;
  end

  // Template read, timed to land with the weighted sample
  reg tmpl_rd_q;
  reg [7:0] tmpl_addr_q;

  always @(posedge clk) begin
    if (!reset_sync_n) begin
      tmpl_rd_q <= 1'b0;
      tmpl_addr_q <= 8'd0;
    end else begin
      tmpl_rd_q <= diff_valid;
      if (diff_valid)
        tmpl_addr_q <= {diff_channel, diff_index};
    end
  end

  // Weighting partial products
  wire [15:0] ratio_select = (diff_gain == 2'd0) ? ratio[15:0] : ((diff_gain == 2'd1) ? ratio[31:16] : ratio[47:32]);
  wire signed [23:0] part_low_next = diff_q * $signed({1'b0, ratio_select[7:0]});
  wire signed [23:0] part_high_next = diff_q * $signed({1'b0, ratio_select[15:8]});

  reg mult_valid;
  reg [3:0] mult_index;
  reg signed [23:0] part_low;
  reg signed [23:0] part_high;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      mult_valid <= 1'b0;
    else
      mult_valid <= diff_valid;
  end

  wire mult_clk;

  clock_gate u_mult_gate (
    .clk(clk),
    .enable(diff_valid),
    .test_enable(scan_en),
    .gated_clk(mult_clk)
  );

  always @(posedge mult_clk) begin
    mult_index <= diff_index;
    part_low <= part_low_next;
    part_high <= part_high_next;
  end

  // Weighting sum and shift
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] product = {{8{part_low[23]}}, part_low} + {part_high, 8'd0};
  /* verilator lint_on UNUSEDSIGNAL */

  reg weight_valid;
  reg [3:0] weight_index;
  reg [20:0] weight_q;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= mult_valid;
  end

  wire weight_clk;

  clock_gate u_weight_gate (
    .clk(clk),
    .enable(mult_valid),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always @(posedge weight_clk) begin
    weight_index <= mult_index;
    weight_q <= product[31:11];
  end

  // Transfer register
  reg out_valid;
  reg out_first;
  reg out_last;
  reg [20:0] out_value;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= weight_valid;
  end

  wire out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(weight_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_first <= (weight_index == 4'd0);
    out_last <= (weight_index == 4'd9);
    out_value <= weight_q;
  end

  // Quiet frame detection
  wire [11:0] thresh_select = (effective == 2'd0) ? thresh[11:0] : ((effective == 2'd1) ? thresh[23:12] : thresh[35:24]);
  wire sample_below = (sample_code < thresh_select);
  wire sample_first = (sample_index == 4'd0);

  reg [1:0] quiet_gain;
  reg quiet_same;
  reg quiet_below;
  reg [14:0] baseline_sum;
  reg [3:0] quiet_channel;
  reg quiet_blocked;
  reg frame_done;
  reg [11:0] update_prev;
  wire [15:0] update_prev_wide = {4'd0, update_prev};
  wire sample_last = sample_valid & (sample_index == 4'd9);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      frame_done <= 1'b0;
    else
      frame_done <= sample_last;
  end

  wire blocked_clk;

  clock_gate u_blocked_gate (
    .clk(clk),
    .enable(sample_last),
    .test_enable(scan_en),
    .gated_clk(blocked_clk)
  );

  always @(posedge blocked_clk or negedge reset_n) begin
    if (!reset_n)
      quiet_blocked <= 1'b0;
    else
      quiet_blocked <= update_prev_wide[sample_channel];
  end

  // Early read target, taken with the first sample
  reg [1:0] ahead_gain;
  reg [3:0] ahead_channel;

  // Per-sample registers, clocked with each sample
  wire sample_clk;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always @(posedge sample_clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet_gain <= 2'd0;
      quiet_same <= 1'b0;
      quiet_below <= 1'b0;
      baseline_sum <= 15'd0;
      quiet_channel <= 4'd0;
      ahead_gain <= 2'd0;
      ahead_channel <= 4'd0;
    end else begin
      quiet_channel <= sample_channel;
      if (sample_first) begin
        quiet_gain <= sample_gain;
        quiet_same <= (sample_gain != 2'd3);
        quiet_below <= sample_below;
        baseline_sum <= 15'd0;
        ahead_gain <= sample_gain;
        ahead_channel <= sample_channel;
      end else begin
        quiet_same <= quiet_same & (sample_gain == quiet_gain);
        quiet_below <= quiet_below & sample_below;
        if (sample_index >= 4'd2)
          baseline_sum <= baseline_sum + {3'd0, sample_code};
      end
    end
  end

  wire quiet_frame = frame_done & quiet_same & quiet_below & (quiet_channel < 4'd12) & ~quiet_blocked;

  // Replacement pointers, one per channel and gain
  reg [2:0] pointer [0:35];
  wire [5:0] pointer_index = {quiet_channel, 1'b0} + {2'd0, quiet_channel} + {4'd0, quiet_gain};

  // Early read of the history word that a quiet frame will replace, so that
  // the new sum is known when the frame ends and can be forwarded to a next
  // frame of the same channel whose header read comes before the sum write.
  reg ahead_pending;
  reg [11:0] ahead_history;
  wire [5:0] ahead_index = {ahead_channel, 1'b0} + {2'd0, ahead_channel} + {4'd0, ahead_gain};
  wire [2:0] ahead_table = (ahead_gain == 2'd0) ? 3'b001 : ((ahead_gain == 2'd1) ? 3'b010 : 3'b100);
  wire [11:0] ahead_rdata = (ahead_gain == 2'd0) ? ped_rdata[11:0] : ((ahead_gain == 2'd1) ? ped_rdata[27:16] : ped_rdata[43:32]);
  wire [14:0] header_sum = (quiet_gain == 2'd0) ? sum0 : ((quiet_gain == 2'd1) ? sum1 : sum2);
  wire [14:0] landed_sum = (quiet_gain == 2'd0) ? landed0 : ((quiet_gain == 2'd1) ? landed1 : landed2);
  wire [14:0] quiet_sum = rc_landed ? landed_sum : header_sum;

  // Read-modify-write of a quiet frame
  reg [2:0] rmw_step;
  reg [1:0] rmw_gain;
  reg [3:0] rmw_channel;
  reg [2:0] rmw_slot;
  reg [11:0] rmw_baseline;
  reg [11:0] rmw_history;
  reg [14:0] rmw_sum;
  reg rmw_have_sum;
  reg rmw_closing;
  reg [2:0] rmw_open_q;

  wire rmw_begin = (rmw_step == RMW_IDLE) & quiet_frame;
  wire rmw_reading = (rmw_step == RMW_READ_HISTORY) | (rmw_step == RMW_READ_SUM);
  wire rmw_writing = (rmw_step == RMW_WRITE_BASELINE) | ((rmw_step == RMW_WRITE_SUM) & rmw_have_sum);
  wire rmw_port = rmw_reading | rmw_writing;
  wire rmw_go = rmw_port & ~header_take;
  wire ahead_go = ahead_pending & ~header_take & ~rmw_port;
  wire [2:0] rmw_table = (rmw_gain == 2'd0) ? 3'b001 : ((rmw_gain == 2'd1) ? 3'b010 : 3'b100);
  wire [14:0] rmw_rdata = (rmw_gain == 2'd0) ? ped_rdata[14:0] : ((rmw_gain == 2'd1) ? ped_rdata[30:16] : ped_rdata[46:32]);
  wire [14:0] rmw_new_sum = rmw_sum - {3'd0, rmw_history} + {3'd0, rmw_baseline};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rmw_step <= RMW_IDLE;
      rmw_have_sum <= 1'b0;
      ahead_pending <= 1'b0;
      header_stale_wait <= 1'b0;
      header_stale_data <= 1'b0;
    end else begin
      if (sample_valid && sample_first)
        ahead_pending <= (sample_gain != 2'd3) & (sample_channel < 4'd12) & sample_below;
      else if (ahead_go)
        ahead_pending <= 1'b0;
      header_stale_wait <= (tag_issue == TAG_HEADER) & (sample_last | stale_window);
      header_stale_data <= header_stale_wait;
      if (rmw_begin) begin
        rmw_step <= RMW_READ_HISTORY;
        rmw_have_sum <= 1'b0;
      end else if (rmw_go) begin
        if (rmw_step == RMW_WRITE_SUM)
          rmw_step <= RMW_IDLE;
        else
          rmw_step <= rmw_step + 3'd1;
      end
      if (tag_data == TAG_SUM)
        rmw_have_sum <= 1'b1;
    end
  end

  // Forwarded sum, taken at each frame end
  wire forward_clk;

  clock_gate u_forward_gate (
    .clk(clk),
    .enable(frame_done),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always @(posedge forward_clk or negedge reset_n) begin
    if (!reset_n) begin
      fwd_valid <= 1'b0;
      fwd_gain <= 2'd0;
      fwd_channel <= 4'd0;
      fwd_sum <= 15'd0;
    end else begin
      fwd_valid <= rmw_begin;
      fwd_gain <= quiet_gain;
      fwd_channel <= quiet_channel;
      fwd_sum <= quiet_sum - {3'd0, ahead_history} + {3'd0, baseline_sum[14:3]};
    end
  end

  // Pointers and the quiet frame's write, taken when its read-modify-write begins
  wire rmw_clk;
  integer k;

  clock_gate u_rmw_gate (
    .clk(clk),
    .enable(rmw_begin),
    .test_enable(scan_en),
    .gated_clk(rmw_clk)
  );

  always @(posedge rmw_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (k = 0; k < 36; k = k + 1)
        pointer[k] <= 3'd0;
      rmw_gain <= 2'd0;
      rmw_channel <= 4'd0;
      rmw_slot <= 3'd0;
      rmw_baseline <= 12'd0;
    end else begin
      rmw_gain <= quiet_gain;
      rmw_channel <= quiet_channel;
      rmw_slot <= pointer[pointer_index];
      pointer[pointer_index] <= pointer[pointer_index] + 3'd1;
      rmw_baseline <= baseline_sum[14:3];
    end
  end

  // Read data of the quiet frame's reads
  wire read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable((tag_data == TAG_HISTORY) | (tag_data == TAG_SUM) | (tag_data == TAG_AHEAD)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    if (tag_data == TAG_HISTORY)
      rmw_history <= rmw_rdata[11:0];
    if (tag_data == TAG_SUM)
      rmw_sum <= rmw_rdata[14:0];
    if (tag_data == TAG_AHEAD)
      ahead_history <= ahead_rdata;
  end

  // Recomputation of the running sums
  reg [11:0] rc_pending;
  reg rc_loading;
  reg rc_active;
  reg [3:0] rc_channel;
  reg [3:0] rc_slot;
  reg [2:0] rc_returned;
  reg rc_sum_ready;

  wire [11:0] update_falling = update_prev & ~update_bits;
  wire rc_start = ~rc_active & (rc_pending != 12'd0) & ~hold_headers & ~rmw_begin;
  wire rc_read_go = rc_active & ~rc_slot[3] & ~header_take & ~rmw_port & ~ahead_pending & ~host_waiting;
  wire rc_data = (tag_data == TAG_RECOMPUTE);

  // A quiet frame of the channel being recomputed does not stop the
  // recomputation. If its history write comes after the recomputation read
  // that slot, the change of the word is added to the recomputed sum when the
  // update writes its own sum. The sum write waits while such an update is
  // open, and while a header read is in flight, whose sums it could not reach.
  wire header_flight = (tag_issue == TAG_HEADER) | (tag_wait == TAG_HEADER) | (tag_data == TAG_HEADER);
  wire rc_same_update = (rmw_step == RMW_IDLE) ? (rmw_begin & (quiet_channel == rc_channel)) : (rmw_channel == rc_channel);
  reg rc_fix_pending;
  wire rc_write_want = rc_active & rc_sum_ready & ~rmw_port & ~ahead_pending & ~header_flight & ~rc_same_update & ~rc_fix_pending;
  wire rc_write_go = rc_write_want & ~header_take;
  assign rc_inject = rc_write_want & (sums_channel == rc_channel);

  // The change is taken while the update's sum write is due, and added in the
  // first later cycle that brings no read data, because header_take comes too
  // late for the adders.
  reg rc_fix_due;
  reg [14:0] rc_fix_delta;
  reg [1:0] rc_fix_gain;
  wire baseline_go = rmw_go & (rmw_step == RMW_WRITE_BASELINE);
  wire sum_due = (rmw_step == RMW_WRITE_SUM) & rmw_have_sum;
  wire rc_fix_apply = rc_fix_pending & ~rc_data;
  wire fix_clk;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rc_fix_due <= 1'b0;
      rc_fix_pending <= 1'b0;
    end else begin
      if (baseline_go)
        rc_fix_due <= rc_active & (rc_channel == rmw_channel) & ({1'b0, rmw_slot} < rc_slot);
      if (rmw_go && rmw_step == RMW_WRITE_SUM && rc_fix_due)
        rc_fix_pending <= 1'b1;
      else if (rc_fix_apply)
        rc_fix_pending <= 1'b0;
    end
  end

  clock_gate u_fix_gate (
    .clk(clk),
    .enable(sum_due),
    .test_enable(scan_en),
    .gated_clk(fix_clk)
  );

  always @(posedge fix_clk) begin
    rc_fix_delta <= {3'd0, rmw_baseline} - {3'd0, rmw_history};
    rc_fix_gain <= rmw_gain;
  end

  wire [14:0] rc_add0 = rc_data ? {3'd0, ped_rdata[11:0]} : ((rc_fix_gain == 2'd0) ? rc_fix_delta : 15'd0);
  wire [14:0] rc_add1 = rc_data ? {3'd0, ped_rdata[27:16]} : ((rc_fix_gain == 2'd1) ? rc_fix_delta : 15'd0);
  wire [14:0] rc_add2 = rc_data ? {3'd0, ped_rdata[43:32]} : ((rc_fix_gain == 2'd2) ? rc_fix_delta : 15'd0);

  reg [3:0] rc_first;
  integer c;
  always @(*) begin
    rc_first = 4'd0;
    for (c = 11; c >= 0; c = c - 1)
      if (rc_pending[c])
        rc_first = c[3:0];
  end

  wire [11:0] rc_start_mask = rc_start ? (12'd1 << rc_first) : 12'd0;
  wire [11:0] rc_active_mask = rc_active ? (12'd1 << rc_channel) : 12'd0;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rc_pending <= 12'hFFF;
      rc_loading <= 1'b1;
      update_prev <= 12'd0;
      rc_active <= 1'b0;
      rc_channel <= 4'd0;
      rc_slot <= 4'd0;
      rc_returned <= 3'd0;
      rc_sum_ready <= 1'b0;
    end else begin
      update_prev <= update_bits;
      rc_pending <= (rc_pending & ~rc_start_mask) | update_falling;
      if (rc_loading && rc_pending == 12'd0 && !rc_active)
        rc_loading <= 1'b0;
      if (rc_start) begin
        rc_active <= 1'b1;
        rc_channel <= rc_first;
        rc_slot <= 4'd0;
        rc_returned <= 3'd0;
        rc_sum_ready <= 1'b0;
      end else begin
        if (rc_read_go)
          rc_slot <= rc_slot + 4'd1;
        if (rc_data) begin
          rc_returned <= rc_returned + 3'd1;
          if (rc_returned == 3'd7)
            rc_sum_ready <= 1'b1;
        end
        if (rc_write_go)
          rc_active <= 1'b0;
      end
    end
  end

  // Recomputed sums
  wire accumulate_clk;

  clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(rc_start | rc_data | rc_fix_apply),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  always @(posedge accumulate_clk) begin
    if (rc_start) begin
      rc_acc0 <= 15'd0;
      rc_acc1 <= 15'd0;
      rc_acc2 <= 15'd0;
    end else begin
      rc_acc0 <= rc_acc0 + rc_add0;
      rc_acc1 <= rc_acc1 + rc_add1;
      rc_acc2 <= rc_acc2 + rc_add2;
    end
  end

  // A header read is stale while the previous frame's sum write is still due
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stale_window <= 1'b0;
    else if (sample_last)
      stale_window <= 1'b1;
    else if ((frame_done && !rmw_begin) || (rmw_go && rmw_step == RMW_WRITE_SUM))
      stale_window <= 1'b0;
  end

  // Pedestal requests. The header read always wins, then the read-modify-write,
  // the early history read and the recomputation, which also yields to the host.
  // The other requests are chosen without header_take, which comes from the
  // sample port late in the cycle and only picks between the two at the end.
  wire ahead_want = ahead_pending & ~rmw_port;
  wire rc_read_want = rc_active & ~rc_slot[3] & ~rmw_port & ~ahead_pending & ~host_waiting;

  reg [2:0] other_rd;
  reg [2:0] other_wr;
  reg [7:0] other_addr;
  reg [47:0] other_wdata;
  reg [2:0] other_open;
  reg other_closing;

  always @* begin
    other_rd = 3'b000;
    other_wr = 3'b000;
    other_addr = ped_addr_q;
    other_wdata = ped_wdata_q;
    other_open = rmw_closing ? 3'b000 : rmw_open_q;
    other_closing = 1'b0;
    if (rmw_port) begin
      case (rmw_step)
        RMW_READ_HISTORY: begin
          other_rd = rmw_table;
          other_addr = {rmw_channel, 1'b0, rmw_slot};
          other_open = rmw_table;
        end
        RMW_READ_SUM: begin
          other_rd = rmw_table;
          other_addr = {rmw_channel, 4'd8};
        end
        RMW_WRITE_BASELINE: begin
          other_wr = rmw_table;
          other_addr = {rmw_channel, 1'b0, rmw_slot};
          other_wdata = {3{4'd0, rmw_baseline}};
        end
        default: begin
          other_wr = rmw_table;
          other_addr = {rmw_channel, 4'd8};
          other_wdata = {3{1'b0, rmw_new_sum}};
          other_closing = 1'b1;
        end
      endcase
    end else if (ahead_want) begin
      other_rd = ahead_table;
      other_addr = {ahead_channel, 1'b0, pointer[ahead_index]};
    end else if (rc_write_want) begin
      other_wr = 3'b111;
      other_addr = {rc_channel, 4'd8};
      other_wdata = {1'b0, rc_acc2, 1'b0, rc_acc1, 1'b0, rc_acc0};
    end else if (rc_read_want) begin
      other_rd = 3'b111;
      other_addr = {rc_channel, 1'b0, rc_slot[2:0]};
    end
  end

  always @(posedge clk) begin
    if (!reset_sync_n) begin
      ped_rd_q <= 3'b000;
      ped_wr_q <= 3'b000;
      ped_addr_q <= 8'd0;
      rmw_open_q <= 3'b000;
      rmw_closing <= 1'b0;
    end else if (header_take) begin
      ped_rd_q <= 3'b111;
      ped_wr_q <= 3'b000;
      ped_addr_q <= {header_channel, 4'd8};
      rmw_open_q <= rmw_closing ? 3'b000 : rmw_open_q;
      rmw_closing <= 1'b0;
    end else begin
      ped_rd_q <= other_rd;
      ped_wr_q <= other_wr;
      ped_addr_q <= other_addr;
      rmw_open_q <= other_open;
      rmw_closing <= other_closing;
    end
  end

  // Write data, clocked for the two writers. The header read keeps the old
  // word, but header_take is left out of the enable because it arrives late.
  wire wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(~reset_sync_n | rmw_writing | rc_write_want),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always @(posedge wdata_clk) begin
    if (!reset_sync_n)
      ped_wdata_q <= 48'd0;
    else if (!header_take)
      ped_wdata_q <= other_wdata;
  end

  // Read tags
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_issue <= TAG_NONE;
      tag_wait <= TAG_NONE;
      tag_data <= TAG_NONE;
    end else begin
      if (header_take)
        tag_issue <= TAG_HEADER;
      else if (rmw_go && rmw_step == RMW_READ_HISTORY)
        tag_issue <= TAG_HISTORY;
      else if (rmw_go && rmw_step == RMW_READ_SUM)
        tag_issue <= TAG_SUM;
      else if (ahead_go)
        tag_issue <= TAG_AHEAD;
      else if (rc_read_go)
        tag_issue <= TAG_RECOMPUTE;
      else
        tag_issue <= TAG_NONE;
      tag_wait <= tag_issue;
      tag_data <= tag_wait;
    end
  end

  // Channel of a header read, moving with its tag
  wire header_wait_clk;
  wire header_data_clk;

  clock_gate u_header_wait_gate (
    .clk(clk),
    .enable(tag_issue == TAG_HEADER),
    .test_enable(scan_en),
    .gated_clk(header_wait_clk)
  );

  clock_gate u_header_data_gate (
    .clk(clk),
    .enable(tag_wait == TAG_HEADER),
    .test_enable(scan_en),
    .gated_clk(header_data_clk)
  );

  always @(posedge header_wait_clk or negedge reset_n) begin
    if (!reset_n)
      header_channel_wait <= 4'd0;
    else
      header_channel_wait <= ped_addr_q[7:4];
  end

  always @(posedge header_data_clk or negedge reset_n) begin
    if (!reset_n)
      header_channel_data <= 4'd0;
    else
      header_channel_data <= header_channel_wait;
  end

  // Update flag of every fit alive, oldest first
  wire [15:0] channel_dirty = {4'd0, update_bits | update_prev | rc_pending | rc_active_mask};
  reg [3:0] entry_channel [0:7];
  reg [7:0] entry_flag;
  reg [2:0] entry_write;
  reg [2:0] entry_read;

  integer e;
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_flag <= 8'd0;
      entry_read <= 3'd0;
    end else begin
      for (e = 0; e < 8; e = e + 1)
        entry_flag[e] <= entry_flag[e] | channel_dirty[entry_channel[e]];
      if (header_take)
        entry_flag[entry_write] <= channel_dirty[header_channel];
      if (record_format)
        entry_read <= entry_read + 3'd1;
    end
  end

  // Entry channels, written at each header
  wire entry_clk;
  integer n;

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(header_take),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always @(posedge entry_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (n = 0; n < 8; n = n + 1)
        entry_channel[n] <= 4'd0;
      entry_write <= 3'd0;
    end else begin
      entry_channel[entry_write] <= header_channel;
      entry_write <= entry_write + 3'd1;
    end
  end

  assign w_valid = out_valid;
  assign w_first = out_first;
  assign w_last = out_last;
  assign w_value = out_value;
  assign tmpl_rd = tmpl_rd_q;
  assign tmpl_addr = tmpl_addr_q;
  assign ped_rd = ped_rd_q;
  assign ped_wr = ped_wr_q;
  assign ped_addr = {3{ped_addr_q}};
  assign ped_wdata = ped_wdata_q;
  assign ped_rmw_open = rmw_open_q;
  assign fit_update = entry_flag[entry_read] | channel_dirty[entry_channel[entry_read]];
  assign sums_loading = rc_loading;
  assign recompute_busy = rc_loading | rc_active | (rc_pending != 12'd0);
  assign pedestal_busy = (rmw_step != RMW_IDLE) | (rmw_open_q != 3'b000) | rc_active;

endmodule
