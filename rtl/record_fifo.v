// Record FIFO of eight entries, each entry behind its own clock gate
module record_fifo (
  input         clk,
  input         reset_n,
  input         scan_en,
  input         write,
  input  [63:0] write_data,
  input         read,
  output [63:0] read_data,
  output        empty
);

  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  wire [63:0] entry_data [0:7];

  // pointers
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 4'd1;
      if (read)
        read_pointer <= read_pointer + 4'd1;
    end
  end

  // storage
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : entries
      wire       entry_clk;
      reg [63:0] entry;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write && write_pointer[2:0] == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= write_data;

      assign entry_data[i] = entry;
    end
  endgenerate

  assign read_data = entry_data[read_pointer[2:0]];
  assign empty = write_pointer == read_pointer;

endmodule
