// Memory BIST sequencer for all twelve macros.
// A start holds the lanes' headers and waits until both lanes, the record path
// and the host table path are idle. It then switches the macros to BIST, sends
// March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) as one command
// per cycle on the BIST bus, switches back and reports once the flags settle.
module bist_sequencer (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             bist_start,
  input             start_request,
  input             reload_done,
  input      [1:0]  lane_idle,
  input             records_empty,
  input             table_busy,
  input      [11:0] fail_flags,
  output     [7:0]  bist_bus,
  output reg        hold_headers,
  output reg        busy,
  output reg        done,
  output reg        fail,
  output reg        reload_required
);

  // command bits, as decoded by bist_collar
  localparam ENABLE = 0;
  localparam ACCESS = 1;
  localparam WRITE  = 2;
  localparam DATA   = 3;
  localparam FIRST  = 4;
  localparam NEXT   = 5;
  localparam DOWN   = 6;
  localparam CLEAR  = 7;

  localparam IDLE  = 3'd0;
  localparam CLEAN = 3'd1;
  localparam DRAIN = 3'd2;
  localparam ENTER = 3'd3;
  localparam RUN   = 3'd4;
  localparam TAIL  = 3'd5;
  localparam LEAVE = 3'd6;

  // The drain wait covers the lanes' reaction to hold_headers. The leave wait
  // covers up to four pipeline stages on the bus in each lane plus the collar,
  // so the lanes see no header before every A_BIST_EN is low again.
  localparam DRAIN_CYCLES = 4'd4;
  localparam ENTER_CYCLES = 4'd2;
  localparam TAIL_CYCLES  = 4'd4;
  localparam LEAVE_CYCLES = 4'd10;

  reg  [2:0] state;
  reg  [3:0] count;
  reg  [2:0] element;
  reg  [7:0] word;
  reg        phase;
  reg  [7:0] command;
  reg        start_q;

  wire start_event = (bist_start & ~start_q) | start_request;
  wire quiet = &lane_idle & records_empty & ~table_busy;

  // Elements 1 to 4 read then write each word; 0 only writes, 5 only reads.
  wire two_ops = element != 3'd0 && element != 3'd5;
  wire op_write = element == 3'd0 || phase;
  wire op_data = phase ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  wire op_down = element == 3'd3 || element == 3'd4;
  wire last_op = element == 3'd5 && word == 8'hff;

  wire [7:0] op_command;
  assign op_command[ENABLE] = 1'b1;
  assign op_command[ACCESS] = 1'b1;
  assign op_command[WRITE] = op_write;
  assign op_command[DATA] = op_data;
  assign op_command[FIRST] = ~phase && word == 8'h00;
  assign op_command[NEXT] = ~phase && word != 8'h00;
  assign op_command[DOWN] = op_down;
  assign op_command[CLEAR] = 1'b0;

  // The pin's value of the cycle before, taken in reset too, so that a rising
  // edge in the first cycle out of reset starts a run and a pin held high
  // through the release does not.
  always @(posedge clk)
    start_q <= bist_start;

  // State and reload flag
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      reload_required <= 1'b0;
    end else begin

      if (state == IDLE && start_event)
        reload_required <= 1'b1;
      else if (reload_done)
        reload_required <= 1'b0;

      case (state)
        IDLE:
          if (start_event)
            state <= CLEAN;
        CLEAN:
          state <= DRAIN;
        DRAIN:
          if (count == DRAIN_CYCLES && quiet)
            state <= ENTER;
        ENTER:
          if (count == ENTER_CYCLES - 4'd1)
            state <= RUN;
        RUN:
          if (last_op)
            state <= TAIL;
        TAIL:
          if (count == TAIL_CYCLES - 4'd1)
            state <= LEAVE;
        LEAVE:
          if (count == LEAVE_CYCLES - 4'd1)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Counters, command and flags, which hold while idle
  wire sequence_clk;

  clock_gate u_sequence_gate (
    .clk(clk),
    .enable((state != IDLE) | start_event),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always @(posedge sequence_clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= 4'd0;
      element <= 3'd0;
      word <= 8'd0;
      phase <= 1'b0;
      command <= 8'b0;
      hold_headers <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hold_headers <= 1'b1;
          busy <= 1'b1;
          done <= 1'b0;
          fail <= 1'b0;
          command <= 8'b1 << CLEAR;
        end

        CLEAN: begin
          count <= 4'd0;
          command <= 8'b0;
        end

        DRAIN: begin
          if (count != DRAIN_CYCLES)
            count <= count + 4'd1;
          else if (quiet) begin
            count <= 4'd0;
            command <= 8'b1 << ENABLE;
          end
        end

        ENTER: begin
          count <= count + 4'd1;
          if (count == ENTER_CYCLES - 4'd1) begin
            element <= 3'd0;
            word <= 8'd0;
            phase <= 1'b0;
          end
        end

        RUN: begin
          command <= op_command;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            word <= word + 8'd1;
            if (word == 8'hff)
              element <= element + 3'd1;
          end
          if (last_op)
            count <= 4'd0;
        end

        TAIL: begin
          command <= 8'b1 << ENABLE;
          count <= count + 4'd1;
          if (count == TAIL_CYCLES - 4'd1)
            count <= 4'd0;
        end

        LEAVE: begin
          command <= 8'b0;
          count <= count + 4'd1;
          if (count == LEAVE_CYCLES - 4'd1) begin
            hold_headers <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= |fail_flags;
          end
        end

        default: ;
      endcase
    end
  end

  assign bist_bus = command;

endmodule
