// Reset synchronizer of the clk domain, bypassed in test mode
module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset_n,
  output reset_sync_n
);

  reg sync_stage0;
  reg async_stage1;
  reg sync_stage1;

  // Both outputs leave reset on the same edge because both second stages
  // sample the one first stage. reset_n asserts at once, reset_sync_n two
  // edges later. async_stage1 sees its reset removed while its D is still 0.
  always @(posedge clk)
    sync_stage0 <= rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      async_stage1 <= 1'b0;
    else
      async_stage1 <= sync_stage0;
  end

  always @(posedge clk)
    sync_stage1 <= sync_stage0;

  assign reset_n = test_mode ? rst_n : async_stage1;
  assign reset_sync_n = test_mode ? rst_n : sync_stage1;

endmodule
