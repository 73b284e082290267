// Control outputs of a recon netlist after reset, from an all-X start
`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_HALF = 3.6495;
  localparam real HCLK_HALF = 10.0;
  localparam int RESET_NS = 200;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_TIMEOUT = 64;
  localparam logic [31:0] ID_VALUE = 32'h52454305;

  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic        hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         s0_ready;
  wire         s1_ready;
  wire         rec_valid;
  wire         bist_done;
  wire         bist_fail;
  wire  [63:0] rec_data;
  wire  [7:0]  scan_out;
  bit          checking = 0;
  int          unknown = 0;
  int          samples = 0;
  logic [31:0] read_data;

  recon dut (
    .s0_data    (16'h0),
    .s0_chan    (4'h0),
    .s0_sof     (1'b0),
    .s0_valid   (1'b0),
    .s0_ready   (s0_ready),
    .s1_data    (16'h0),
    .s1_chan    (4'h0),
    .s1_sof     (1'b0),
    .s1_valid   (1'b0),
    .s1_ready   (s1_ready),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hreadyout),
    .hwdata     (32'h0),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // control outputs, sampled away from both clocks' edges
  task automatic check_controls(string clock);
    logic [6:0] controls;
    controls = {s0_ready, s1_ready, rec_valid, hreadyout, hresp, bist_done, bist_fail};
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10)
        $display("XPROP FAIL at %0t (%s): s0_ready %b s1_ready %b rec_valid %b hreadyout %b hresp %b bist_done %b bist_fail %b",
                 $time, clock, s0_ready, s1_ready, rec_valid, hreadyout, hresp, bist_done, bist_fail);
    end
  endtask

  always @(negedge clk) if (checking) check_controls("clk");
  always @(negedge hclk) if (checking) check_controls("hclk");

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset acts asynchronously. Checking starts at the specification's shortest reset, 100 ns,
    // and runs while both resets are still held.
    #100;
    checking = 1;
    #(RESET_NS - 100);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // one read of ID, driven and sampled at falling edges of hclk
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hsize = 3'b010;
    haddr = 16'h0000;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    for (int cycle = 0; cycle < READ_TIMEOUT && hreadyout !== 1'b1; cycle++) @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("XPROP FAIL the read of ID did not end with OKAY (hreadyout %b, hresp %b)", hreadyout, hresp);
      unknown++;
    end
    read_data = hrdata;
    if (read_data !== ID_VALUE) begin
      $display("XPROP FAIL ID read 0x%h, expected 0x%h", read_data, ID_VALUE);
      unknown++;
    end

    repeat (50) @(posedge clk);
    checking = 0;
    $display("XPROP %0d samples of 7 control outputs, %0d with X or Z; ID read 0x%h", samples, unknown, read_data);
    if (samples == 0)
      $display("XPROP FAIL no samples taken");
    if (unknown || samples == 0) begin
      $display("XPROP FAIL");
      $error("control outputs unknown after reset, or never sampled");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
