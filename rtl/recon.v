// Multi-gain crystal amplitude reconstructor
module recon (
  input  [15:0] s0_data,
  input  [3:0]  s0_chan,
  input         s0_sof,
  input         s0_valid,
  output        s0_ready,
  input  [15:0] s1_data,
  input  [3:0]  s1_chan,
  input         s1_sof,
  input         s1_valid,
  output        s1_ready,
  output [63:0] rec_data,
  output        rec_valid,
  input         rec_ready,
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input         hready,
  input  [31:0] hwdata,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,
  input         clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         bist_start,
  output        bist_done,
  output        bist_fail
);

  wire        ahb_clk;
  wire        reset_n;
  wire        reset_sync_n;

  wire        request;
  wire [15:2] request_address;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] response_rdata;
  wire        response_error;

  wire [35:0] thresh;
  wire [47:0] ratio;
  wire [11:0] update0;
  wire [11:0] update1;
  wire [15:0] discard0;
  wire [15:0] discard1;
  wire        recompute0;
  wire        recompute1;

  wire        host_req0;
  wire        host_req1;
  wire        host_write;
  wire [2:0]  host_table;
  wire [7:0]  host_addr;
  wire [63:0] host_wdata;
  wire        host_done0;
  wire        host_done1;
  wire [63:0] host_rdata0;
  wire [63:0] host_rdata1;
  wire        table_busy;

  wire        lane0_valid;
  wire [63:0] lane0_data;
  wire        lane1_valid;
  wire [63:0] lane1_data;
  wire        record_sent0;
  wire        record_sent1;
  wire        records_empty;

  wire [7:0] bist_bus;
  wire [5:0]  bist_flags0;
  wire [5:0]  bist_flags1;
  wire        hold_headers;
  wire        lane_idle0;
  wire        lane_idle1;
  wire        bist_busy;
  wire        reload_required;
  wire        bist_start_request;
  wire        reload_done;

  // clocks and resets
  clock_mux u_clock_mux (
    .functional_clk (hclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .muxed_clk      (ahb_clk)
  );

  reset_sync u_reset_clk (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .reset_sync_n (reset_sync_n)
  );

  // host access
  ahb_slave u_ahb (
    .hclk            (ahb_clk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .clk_reset_n     (reset_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  reg_file u_regs (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .hresetn            (hresetn),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .thresh             (thresh),
    .ratio              (ratio),
    .update0            (update0),
    .update1            (update1),
    .discard0           (discard0),
    .discard1           (discard1),
    .recompute_busy     (recompute0 | recompute1),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .reload_required    (reload_required),
    .bist_fail_flags    ({bist_flags1, bist_flags0}),
    .bist_start_request (bist_start_request),
    .reload_done        (reload_done),
    .host_req0          (host_req0),
    .host_req1          (host_req1),
    .host_write         (host_write),
    .host_table         (host_table),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_done0         (host_done0),
    .host_done1         (host_done1),
    .host_rdata0        (host_rdata0),
    .host_rdata1        (host_rdata1),
    .table_busy         (table_busy)
  );

  // lanes
  fit_lane #(.LANE(0)) u_lane0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .reset_sync_n    (reset_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .s_data          (s0_data),
    .s_chan          (s0_chan),
    .s_sof           (s0_sof),
    .s_valid         (s0_valid),
    .s_ready         (s0_ready),
    .thresh          (thresh),
    .ratio           (ratio),
    .update_bits     (update0),
    .recompute_busy  (recompute0),
    .discard_count   (discard0),
    .rec_valid       (lane0_valid),
    .rec_data        (lane0_data),
    .record_sent     (record_sent0),
    .hold_headers    (hold_headers),
    .lane_idle       (lane_idle0),
    .host_req        (host_req0),
    .host_write      (host_write),
    .host_table      (host_table),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done0),
    .host_rdata      (host_rdata0),
    .bist_bus        (bist_bus),
    .bist_fail_flags (bist_flags0)
  );

  fit_lane #(.LANE(1)) u_lane1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .reset_sync_n    (reset_sync_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .s_data          (s1_data),
    .s_chan          (s1_chan),
    .s_sof           (s1_sof),
    .s_valid         (s1_valid),
    .s_ready         (s1_ready),
    .thresh          (thresh),
    .ratio           (ratio),
    .update_bits     (update1),
    .recompute_busy  (recompute1),
    .discard_count   (discard1),
    .rec_valid       (lane1_valid),
    .rec_data        (lane1_data),
    .record_sent     (record_sent1),
    .hold_headers    (hold_headers),
    .lane_idle       (lane_idle1),
    .host_req        (host_req1),
    .host_write      (host_write),
    .host_table      (host_table),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done1),
    .host_rdata      (host_rdata1),
    .bist_bus        (bist_bus),
    .bist_fail_flags (bist_flags1)
  );

  // records
  record_arbiter u_records (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .lane0_valid   (lane0_valid),
    .lane0_data    (lane0_data),
    .lane1_valid   (lane1_valid),
    .lane1_data    (lane1_data),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .record_sent0  (record_sent0),
    .record_sent1  (record_sent1),
    .records_empty (records_empty)
  );

  // memory BIST
  bist_sequencer u_bist (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .bist_start      (bist_start),
    .start_request   (bist_start_request),
    .reload_done     (reload_done),
    .lane_idle       ({lane_idle1, lane_idle0}),
    .records_empty   (records_empty),
    .table_busy      (table_busy),
    .fail_flags      ({bist_flags1, bist_flags0}),
    .bist_bus        (bist_bus),
    .hold_headers    (hold_headers),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .reload_required (reload_required)
  );

  // The scan chains are stitched after placement.
  assign scan_out = 8'h00;

endmodule
