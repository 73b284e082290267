// The solver and the transparency unit of one fit lane, joined as in fit_lane:
// the unit pair whose gated RTL is proved against release 1.3's.
module solver_record #(parameter LANE = 0) (
  input clk,
  input reset_n,
  input reset_sync_n,
  input scan_en,

  input b_valid,
  input [159:0] b_vector,
  input [49:0] nv_meta,
  output chol_rd,
  output [7:0] chol_addr,
  input [63:0] chol_rdata,

  input frame_start,
  input [15:0] frame_header,
  input [3:0] frame_channel,
  output xpt_rd,
  output [7:0] xpt_addr,
  input [31:0] xpt_rdata,
  output [16:0] frame_factor,

  input fit_update,
  output record_format,
  output rec_valid,
  output [63:0] rec_data
);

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

endmodule
