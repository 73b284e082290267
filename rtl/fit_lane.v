// One fit lane: input, pedestals and weighting, normal vector, solver,
// transparency and the lane's six tables.
module fit_lane #(
  parameter LANE = 0
) (
  input clk,
  input reset_n,
  input reset_sync_n,
  input test_mode,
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

  output rec_valid,
  output [63:0] rec_data,
  input record_sent,
  input hold_headers,
  output lane_idle,

  input host_req,
  input host_write,
  input [2:0] host_table,
  input [7:0] host_addr,
  input [63:0] host_wdata,
  output host_done,
  output [63:0] host_rdata,

  input [7:0] bist_bus,
  output [5:0] bist_fail_flags
);

  // Input stage
  wire header_take;
  wire frame_start;
  wire [15:0] frame_header;
  wire [3:0] frame_channel;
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

  // Pedestals and weighting
  wire w_valid;
  wire w_first;
  wire w_last;
  wire [20:0] w_value;
  wire tmpl_rd;
  wire [7:0] tmpl_addr;
  wire [63:0] tmpl_rdata;
  wire [2:0] ped_rd;
  wire [2:0] ped_wr;
  wire [23:0] ped_addr;
  wire [47:0] ped_wdata;
  wire [47:0] ped_rdata;
  wire [2:0] ped_rmw_open;
  wire record_format;
  wire fit_update;
  wire host_waiting = host_req & (host_table >= 3'd2) & (host_table <= 3'd4);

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

  // Normal vector, carrying C and the fit metadata
  wire [16:0] frame_factor;
  wire b_valid;
  wire [159:0] b_vector;
  wire [49:0] nv_meta;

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

  // Solver, tagged with C and the record fields
  wire chol_rd;
  wire [7:0] chol_addr;
  wire [63:0] chol_rdata;
  wire a_valid;
  wire [159:0] a_vector;
  wire [41:0] solver_tag;

  tri_solver u_solver (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .scan_en(scan_en),
    .fit_valid(b_valid),
    .b_vector(b_vector),
    .chol_base(nv_meta[32:25]),
    .tag_in({nv_meta[49:33], nv_meta[24:0]}),
    .chol_rd(chol_rd),
    .chol_addr(chol_addr),
    .chol_rdata(chol_rdata),
    .a_valid(a_valid),
    .a_vector(a_vector),
    .tag_out(solver_tag)
  );

  // Transparency and record
  wire xpt_rd;
  wire [7:0] xpt_addr;
  wire [31:0] xpt_rdata;

  transparency #(
    .LANE(LANE)
  ) u_xp (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_header(frame_header),
    .frame_channel(frame_channel),
    .xpt_rd(xpt_rd),
    .xpt_addr(xpt_addr),
    .xpt_rdata(xpt_rdata),
    .frame_factor(frame_factor),
    .fit_valid(a_valid),
    .fit_amplitudes(a_vector),
    .fit_meta(solver_tag),
    .fit_update(fit_update),
    .record_format(record_format),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // BIST bus, registered once in the lane
  reg [7:0] bist_bus_q;

  always @(posedge clk) begin
    if (!reset_sync_n)
      bist_bus_q <= 8'd0;
    else
      bist_bus_q <= bist_bus;
  end

  // Tables
  lane_tables u_tables (
    .clk(clk),
    .reset_n(reset_n),
    .reset_sync_n(reset_sync_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tmpl_rd(tmpl_rd),
    .tmpl_addr(tmpl_addr),
    .tmpl_rdata(tmpl_rdata),
    .chol_rd(chol_rd),
    .chol_addr(chol_addr),
    .chol_rdata(chol_rdata),
    .ped_rd(ped_rd),
    .ped_wr(ped_wr),
    .ped_addr(ped_addr),
    .ped_wdata(ped_wdata),
    .ped_rdata(ped_rdata),
    .ped_rmw_open(ped_rmw_open),
    .xpt_rd(xpt_rd),
    .xpt_addr(xpt_addr),
    .xpt_rdata(xpt_rdata),
    .host_req(host_req),
    .host_write(host_write),
    .host_table(host_table),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_rdata(host_rdata),
    .bist_bus(bist_bus_q),
    .bist_fail_flags(bist_fail_flags)
  );

endmodule
