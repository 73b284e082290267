// The input stage, pedestal tracker and normal vector of one fit lane, joined
// as in fit_lane: the unit group whose gated RTL is proved against release 1.3's.
module lane_front (
  input clk,
  input reset_n,
  input reset_sync_n,
  input scan_en,

  input [15:0] s_data,
  input [3:0] s_chan,
  input s_sof,
  input s_valid,
  output s_ready,

  input [35:0] thresh,
  input [47:0] ratio,
  input [11:0] update_bits,
  output recompute_busy,
  output [15:0] discard_count,
  input record_sent,
  input hold_headers,
  output lane_idle,
  input host_waiting,

  output frame_start,
  output [15:0] frame_header,
  output [3:0] frame_channel,

  output tmpl_rd,
  output [7:0] tmpl_addr,
  input [63:0] tmpl_rdata,
  output [2:0] ped_rd,
  output [2:0] ped_wr,
  output [23:0] ped_addr,
  output [47:0] ped_wdata,
  input [47:0] ped_rdata,
  output [2:0] ped_rmw_open,
  input record_format,
  output fit_update,

  input [16:0] frame_factor,
  output b_valid,
  output [159:0] b_vector,
  output [49:0] nv_meta
);

  wire header_take;
  wire sample_valid;
  wire [3:0] sample_index;
  wire [11:0] sample_code;
  wire [1:0] sample_gain;
  wire [3:0] sample_channel;
  wire [32:0] fit_meta;
  wire sums_loading;
  wire pedestal_busy;

  input_stage u_input (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s_data(s_data),
    .s_chan(s_chan),
    .s_sof(s_sof),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .hold_headers(hold_headers),
    .sums_loading(sums_loading),
    .record_sent(record_sent),
    .pedestal_busy(pedestal_busy),
    .header_take(header_take),
    .frame_start(frame_start),
    .frame_header(frame_header),
    .frame_channel(frame_channel),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .sample_code(sample_code),
    .sample_gain(sample_gain),
    .sample_channel(sample_channel),
    .fit_meta(fit_meta),
    .discard_count(discard_count),
    .lane_idle(lane_idle)
  );

  wire w_valid;
  wire w_first;
  wire w_last;
  wire [20:0] w_value;

  pedestal_tracker u_ped (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .scan_en(scan_en),
    .thresh(thresh),
    .ratio(ratio),
    .update_bits(update_bits),
    .hold_headers(hold_headers),
    .host_waiting(host_waiting),
    .header_take(header_take),
    .header_channel(s_chan),
    .sample_valid(sample_valid),
    .sample_index(sample_index),
    .sample_code(sample_code),
    .sample_gain(sample_gain),
    .sample_channel(sample_channel),
    .w_valid(w_valid),
    .w_first(w_first),
    .w_last(w_last),
    .w_value(w_value),
    .tmpl_rd(tmpl_rd),
    .tmpl_addr(tmpl_addr),
    .ped_rd(ped_rd),
    .ped_wr(ped_wr),
    .ped_addr(ped_addr),
    .ped_wdata(ped_wdata),
    .ped_rdata(ped_rdata),
    .ped_rmw_open(ped_rmw_open),
    .record_format(record_format),
    .fit_update(fit_update),
    .sums_loading(sums_loading),
    .recompute_busy(recompute_busy),
    .pedestal_busy(pedestal_busy)
  );

  normal_vector u_nv (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .w_valid(w_valid),
    .w_first(w_first),
    .w_last(w_last),
    .w_value(w_value),
    .tmpl_word(tmpl_rdata),
    .meta_in({frame_factor, fit_meta}),
    .b_valid(b_valid),
    .b_vector(b_vector),
    .meta_out(nv_meta)
  );

endmodule
