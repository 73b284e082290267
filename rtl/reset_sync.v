// Reset synchronizer of the clk domain, bypassed in test mode
module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset_n,
  output reset_sync_n
);

  reg async_stage0;
  reg async_stage1;
  reg async_stage2;
  reg sync_stage2;

  // two-stage synchronizer, cleared at once by rst_n
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage0 <= 1'b0;
      async_stage1 <= 1'b0;
    end else begin
      async_stage0 <= 1'b1;
      async_stage1 <= async_stage0;
    end
  end

  // Both outputs are taken one flop after the synchronizer, so they leave
  // reset on the same edge. reset_sync_n asserts one edge after rst_n falls,
  // for the registers in front of the macros, which must not see an
  // asynchronous change inside a macro's input window.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      async_stage2 <= 1'b0;
    else
      async_stage2 <= async_stage1;
  end

  always @(posedge clk)
    sync_stage2 <= async_stage1;

  assign reset_n = test_mode ? rst_n : async_stage2;
  assign reset_sync_n = test_mode ? rst_n : sync_stage2;

endmodule
