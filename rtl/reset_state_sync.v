// Synchronizer of the other clock domain's reset state. The other domain's
// reset clears the first stage at once, so that a reset is caught however it
// falls against this clock. The second stage has no reset, so the result
// changes only on this clock's edges and never while the logic that uses it
// samples it.
// The first stage is named sync_stage0 for the layout scripts.
module reset_state_sync (
  input  clk,
  input  other_reset_n,
  output up
);

  reg sync_stage0;
  reg sync_tail;

  always @(posedge clk or negedge other_reset_n) begin
    if (!other_reset_n)
      sync_stage0 <= 1'b0;
    else
      sync_stage0 <= 1'b1;
  end

  always @(posedge clk)
    sync_tail <= sync_stage0;

  assign up = sync_tail;

endmodule
