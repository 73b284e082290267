// Bit synchronizer; the first stage is named sync_stage0 for the layout scripts
module sync_bit #(
  parameter STAGES = 2
) (
  input  clk,
  input  reset_n,
  input  d,
  output q
);

  reg                sync_stage0;
  reg [STAGES-1:1]   sync_tail;
  integer            i;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage0 <= 1'b0;
      sync_tail <= {(STAGES-1){1'b0}};
    end else begin
      sync_stage0 <= d;
      sync_tail[1] <= sync_stage0;
      for (i = 2; i < STAGES; i = i + 1)
        sync_tail[i] <= sync_tail[i-1];
    end
  end

  assign q = sync_tail[STAGES-1];

endmodule
