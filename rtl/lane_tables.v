// The six table macros of one lane and their lane/host access mux.
// The lane's requests go straight to the macros. A host request is captured on
// the rising edge of host_req and waits for a cycle in which the lane leaves its
// table alone (for a pedestal write, also until the tracker's read-modify-write
// on that table is closed), and host_done follows four cycles after the access.
module lane_tables (
  input         clk,
  input         reset_n,
  input         reset_sync_n,
  input         test_mode,
  input         scan_en,
  input         tmpl_rd,
  input  [7:0]  tmpl_addr,
  output [63:0] tmpl_rdata,
  input         chol_rd,
  input  [7:0]  chol_addr,
  output [63:0] chol_rdata,
  input  [2:0]  ped_rd,
  input  [2:0]  ped_wr,
  input  [23:0] ped_addr,
  input  [47:0] ped_wdata,
  output [47:0] ped_rdata,
  input  [2:0]  ped_rmw_open,
  input         xpt_rd,
  input  [7:0]  xpt_addr,
  output [31:0] xpt_rdata,
  input         host_req,
  input         host_write,
  input  [2:0]  host_table,
  input  [7:0]  host_addr,
  input  [63:0] host_wdata,
  output        host_done,
  output [63:0] host_rdata,
  input  [7:0]  bist_bus,
  output [5:0]  bist_fail_flags
);

  localparam TEMPLATES    = 0;
  localparam CHOLESKY     = 1;
  localparam TRANSPARENCY = 5;

  wire        request_clk;
  wire        response_clk;
  reg         host_seen;
  reg  [5:0]  host_pending;
  reg         host_write_q;
  reg  [2:0]  host_table_q;
  reg  [7:0]  host_addr_q;
  reg  [63:0] host_wdata_q;
  reg         granted;
  reg         captured;
  reg         done_q;
  reg  [63:0] host_rdata_q;
  reg  [7:0]  bist_command;
  reg  [63:0] table_rdata;

  wire        host_start = host_req & ~host_seen;
  wire [5:0]  lane_busy;
  wire [5:0]  host_blocked;
  wire [5:0]  host_grant;
  wire [5:0]  host_read;
  wire [5:0]  host_write_strobe;

  // host request capture
  always @(posedge clk) begin
    if (!reset_sync_n) begin
      host_seen <= 1'b0;
      host_pending <= 6'b0;
    end else begin
      host_seen <= host_req;
      if (host_start)
        host_pending <= 6'b1 << host_table;
      else
        host_pending <= host_pending & ~host_grant;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (host_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    host_write_q <= host_write;
    host_table_q <= host_table;
    host_addr_q <= host_addr;
    host_wdata_q <= host_wdata;
  end

  // lane first, host in a free cycle
  assign lane_busy = {xpt_rd, ped_rd | ped_wr, chol_rd, tmpl_rd};
  assign host_blocked = {1'b0, ped_rmw_open & {3{host_write_q}}, 2'b00};
  assign host_grant = host_pending & ~lane_busy & ~host_blocked;
  assign host_read = host_grant & {6{~host_write_q}};
  assign host_write_strobe = host_grant & {6{host_write_q}};

  // host response
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      granted <= 1'b0;
      captured <= 1'b0;
      done_q <= 1'b0;
    end else begin
      granted <= |host_grant;
      captured <= granted;
      done_q <= captured;
    end
  end

  always @(*) begin
    case (host_table_q)
      3'd0:    table_rdata = tmpl_rdata;
      3'd1:    table_rdata = chol_rdata;
      3'd2:    table_rdata = {48'b0, ped_rdata[15:0]};
      3'd3:    table_rdata = {48'b0, ped_rdata[31:16]};
      3'd4:    table_rdata = {48'b0, ped_rdata[47:32]};
      default: table_rdata = {32'b0, xpt_rdata};
    endcase
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (captured),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk)
    host_rdata_q <= table_rdata;

  assign host_done = done_q;
  assign host_rdata = host_rdata_q;

  // BIST command register at the lane end of the bus
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      bist_command <= 8'b0;
    else
      bist_command <= bist_bus;
  end

  // tables
  sram_256x64 u_tmpl (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read         (tmpl_rd | host_read[TEMPLATES]),
    .write        (host_write_strobe[TEMPLATES]),
    .address      (tmpl_rd ? tmpl_addr : host_addr_q),
    .write_data   (host_wdata_q),
    .read_data    (tmpl_rdata),
    .bist_command (bist_command),
    .bist_fail    (bist_fail_flags[0])
  );

  sram_256x64 u_chol (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read         (chol_rd | host_read[CHOLESKY]),
    .write        (host_write_strobe[CHOLESKY]),
    .address      (chol_rd ? chol_addr : host_addr_q),
    .write_data   (host_wdata_q),
    .read_data    (chol_rdata),
    .bist_command (bist_command),
    .bist_fail    (bist_fail_flags[1])
  );

  sram_256x16 u_ped0 (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read         (ped_rd[0] | host_read[2]),
    .write        (ped_wr[0] | host_write_strobe[2]),
    .address      (lane_busy[2] ? ped_addr[7:0] : host_addr_q),
    .write_data   (ped_wr[0] ? ped_wdata[15:0] : host_wdata_q[15:0]),
    .read_data    (ped_rdata[15:0]),
    .bist_command (bist_command),
    .bist_fail    (bist_fail_flags[2])
  );

  sram_256x16 u_ped1 (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read         (ped_rd[1] | host_read[3]),
    .write        (ped_wr[1] | host_write_strobe[3]),
    .address      (lane_busy[3] ? ped_addr[15:8] : host_addr_q),
    .write_data   (ped_wr[1] ? ped_wdata[31:16] : host_wdata_q[15:0]),
    .read_data    (ped_rdata[31:16]),
    .bist_command (bist_command),
    .bist_fail    (bist_fail_flags[3])
  );

  sram_256x16 u_ped2 (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read         (ped_rd[2] | host_read[4]),
    .write        (ped_wr[2] | host_write_strobe[4]),
    .address      (lane_busy[4] ? ped_addr[23:16] : host_addr_q),
    .write_data   (ped_wr[2] ? ped_wdata[47:32] : host_wdata_q[15:0]),
    .read_data    (ped_rdata[47:32]),
    .bist_command (bist_command),
    .bist_fail    (bist_fail_flags[4])
  );

  sram_256x32 u_xpt (
    .clk          (clk),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .read         (xpt_rd | host_read[TRANSPARENCY]),
    .write        (host_write_strobe[TRANSPARENCY]),
    .address      (xpt_rd ? xpt_addr : host_addr_q),
    .write_data   (host_wdata_q[31:0]),
    .read_data    (xpt_rdata),
    .bist_command (bist_command),
    .bist_fail    (bist_fail_flags[5])
  );

endmodule
