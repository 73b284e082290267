// Scan shift through every chain of a gate netlist of recon
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 25.0;

  logic        clk = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  int          length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][$];
  logic [22:0] lfsr [CHAINS];
  int          cycles;
  int          longest;
  int          wrong;
  int          checked;

  recon dut (
    .s0_data    (16'h0),
    .s0_chan    (4'h0),
    .s0_sof     (1'b0),
    .s0_valid   (1'b0),
    .s0_ready   (),
    .s1_data    (16'h0),
    .s1_chan    (4'h0),
    .s1_sof     (1'b0),
    .s1_valid   (1'b0),
    .s1_ready   (),
    .rec_data   (),
    .rec_valid  (),
    .rec_ready  (1'b0),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (16'h0),
    .htrans     (2'b0),
    .hwrite     (1'b0),
    .hsize      (3'b0),
    .hready     (1'b1),
    .hwdata     (32'h0),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  ()
  );

  always #(HALF_PERIOD) clk = ~clk;

  // PRBS23, seeded apart for each chain so that a link between chains shows
  function automatic logic [22:0] step(logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 23'h5a5a5 + 23'(chain * 7919);
    end
    cycles = longest + 2000;

    // Sample before driving: a bit driven at the falling edge of cycle t is on scan_out at the
    // falling edge of cycle t + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            wrong++;
            if (wrong <= 20)
              $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ invert[chain]);
          end
        end
        lfsr[chain] = step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d: %0d bits checked", chain, length[chain], cycles - length[chain]);
    if (wrong)
      $display("SCAN FAIL %0d of %0d bits wrong", wrong, checked);
    else
      $display("SCAN PASS %0d bits through %0d chains", checked, CHAINS);
    $finish;
  end

endmodule
