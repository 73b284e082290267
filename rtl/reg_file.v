// Register file of the clk domain and the clk side of the AHB crossing.
// A request is taken once its synchronized level is high, the hclk domain is out
// of reset and the level has been seen low since the last request. Register
// accesses answer in the next cycle, table accesses go to one lane as a host
// request (a write to half 0 of a 64-bit word only fills the staging register).
// After an hclk-domain reset the answer of an open request is dropped.
module reg_file (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             hresetn,
  input             request,
  input      [15:2] request_address,
  input             request_write,
  input      [31:0] request_wdata,
  output            acknowledge,
  output     [31:0] response_rdata,
  output            response_error,
  output     [35:0] thresh,
  output     [47:0] ratio,
  output     [11:0] update0,
  output     [11:0] update1,
  input      [15:0] discard0,
  input      [15:0] discard1,
  input             recompute_busy,
  input             bist_busy,
  input             bist_done,
  input             bist_fail,
  input             reload_required,
  input      [11:0] bist_fail_flags,
  output            bist_start_request,
  output            reload_done,
  output            host_req0,
  output            host_req1,
  output            host_write,
  output     [2:0]  host_table,
  output     [7:0]  host_addr,
  output     [63:0] host_wdata,
  input             host_done0,
  input             host_done1,
  input      [63:0] host_rdata0,
  input      [63:0] host_rdata1,
  output            table_busy
);

  localparam IDLE    = 2'd0;
  localparam EXECUTE = 2'd1;
  localparam TABLE   = 2'd2;
  localparam RESPOND = 2'd3;

  // register index, address bits 6:2
  localparam ID       = 5'd0;
  localparam CTRL     = 5'd1;
  localparam STATUS   = 5'd2;
  localparam THRESH0  = 5'd4;
  localparam THRESH1  = 5'd5;
  localparam THRESH2  = 5'd6;
  localparam RATIO0   = 5'd8;
  localparam RATIO1   = 5'd9;
  localparam RATIO2   = 5'd10;
  localparam UPDATE0  = 5'd12;
  localparam UPDATE1  = 5'd13;
  localparam DISCARD0 = 5'd16;
  localparam DISCARD1 = 5'd17;

  wire        request_seen;
  wire        hclk_up;
  wire        command_clk;
  wire        response_clk;
  wire        staging_clk;
  reg  [1:0]  state;
  reg         armed;
  reg         aborted;
  reg         acknowledge_q;
  reg         host_req0_q;
  reg         host_req1_q;
  reg  [15:2] command_address;
  reg         command_write;
  reg  [31:0] command_wdata;
  reg  [31:0] staging;
  reg  [31:0] response_rdata_q;
  reg         response_error_q;
  reg  [31:0] register_rdata;
  reg         start_q;
  reg         reload_done_q;

  sync_bit u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_seen)
  );

  // The AHB side's reset state, seen on clk edges only
  reset_state_sync u_hreset_sync (
    .clk           (clk),
    .other_reset_n (hresetn),
    .up            (hclk_up)
  );

  // command decode
  wire        accept = state == IDLE && request_seen && armed && hclk_up;
  wire        is_table = command_address[15];
  wire        wide_table = command_address[14:13] == 2'b00;
  wire        upper_half = command_address[2];
  wire        lane = command_address[11];
  wire [4:0]  index = command_address[6:2];
  wire        executing = state == EXECUTE && hclk_up;
  wire        table_refused = executing && is_table && bist_busy;
  wire        staging_write = executing && is_table && !bist_busy && command_write && wide_table && !upper_half;
  wire        table_start = executing && is_table && !bist_busy && !(command_write && wide_table && !upper_half);
  wire        register_write = executing && !is_table && command_write;
  wire        host_done = lane ? host_done1 : host_done0;
  wire [63:0] host_rdata = lane ? host_rdata1 : host_rdata0;
  wire        table_answer = state == TABLE && host_done && !aborted && hclk_up;
  wire        answer = (executing && (!is_table || table_refused || staging_write)) || table_answer;

  // handshake
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      armed <= 1'b0;
      aborted <= 1'b0;
      acknowledge_q <= 1'b0;
      host_req0_q <= 1'b0;
      host_req1_q <= 1'b0;
    end else begin
      if (accept)
        armed <= 1'b0;
      else if (!request_seen)
        armed <= 1'b1;

      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (accept)
            state <= EXECUTE;
        end

        EXECUTE: begin
          if (table_start) begin
            state <= TABLE;
            host_req0_q <= ~lane;
            host_req1_q <= lane;
          end else if (answer) begin
            state <= RESPOND;
            acknowledge_q <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        TABLE: begin
          if (!hclk_up)
            aborted <= 1'b1;
          if (host_done) begin
            host_req0_q <= 1'b0;
            host_req1_q <= 1'b0;
            if (table_answer) begin
              state <= RESPOND;
              acknowledge_q <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          if (!request_seen || !hclk_up) begin
            state <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // command capture, qualified by the synchronized request
  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    command_address <= request_address;
    command_write <= request_write;
    command_wdata <= request_wdata;
  end

  // staging register for half 0 of a 64-bit word
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always @(posedge staging_clk)
    staging <= command_wdata;

  // answer holding register
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_rdata_q <= state == TABLE ? (upper_half ? host_rdata[63:32] : host_rdata[31:0]) : register_rdata;
    response_error_q <= table_refused;
  end

  // configuration registers, one clock gate each
  localparam [47:0] RATIO_RESET = {16'hc000, 16'h2000, 16'h1000};

  wire [23:0] update_registers;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : thresholds
      localparam [4:0] SELECT = THRESH0 + g;
      wire       gated_clk;
      reg [11:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write && index == SELECT),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n)
          value <= 12'h000;
        else
          value <= command_wdata[11:0];
      end

      assign thresh[12*g +: 12] = value;
    end

    for (g = 0; g < 3; g = g + 1) begin : ratios
      localparam [4:0] SELECT = RATIO0 + g;
      wire       gated_clk;
      reg [15:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write && index == SELECT),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n)
          value <= RATIO_RESET[16*g +: 16];
        else
          value <= command_wdata[15:0];
      end

      assign ratio[16*g +: 16] = value;
    end

    for (g = 0; g < 2; g = g + 1) begin : updates
      localparam [4:0] SELECT = UPDATE0 + g;
      wire       gated_clk;
      reg [11:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (register_write && index == SELECT),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n)
          value <= 12'h000;
        else
          value <= command_wdata[11:0];
      end

      assign update_registers[12*g +: 12] = value;
    end
  endgenerate

  assign update0 = update_registers[11:0];
  assign update1 = update_registers[23:12];

  // CTRL strobes
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      reload_done_q <= 1'b0;
    end else begin
      start_q <= register_write && index == CTRL && command_wdata[0];
      reload_done_q <= register_write && index == CTRL && command_wdata[8];
    end
  end

  // register read
  always @(*) begin
    case (index)
      ID:       register_rdata = 32'h5245_4305;
      STATUS:   register_rdata = {4'b0, bist_fail_flags, 11'b0, recompute_busy, reload_required, bist_fail, bist_done, bist_busy};
      THRESH0:  register_rdata = {20'b0, thresh[11:0]};
      THRESH1:  register_rdata = {20'b0, thresh[23:12]};
      THRESH2:  register_rdata = {20'b0, thresh[35:24]};
      RATIO0:   register_rdata = {16'b0, ratio[15:0]};
      RATIO1:   register_rdata = {16'b0, ratio[31:16]};
      RATIO2:   register_rdata = {16'b0, ratio[47:32]};
      UPDATE0:  register_rdata = {20'b0, update_registers[11:0]};
      UPDATE1:  register_rdata = {20'b0, update_registers[23:12]};
      DISCARD0: register_rdata = {16'b0, discard0};
      DISCARD1: register_rdata = {16'b0, discard1};
      default:  register_rdata = 32'h0000_0000;
    endcase
  end

  // outputs
  assign acknowledge = acknowledge_q;
  assign response_rdata = response_rdata_q;
  assign response_error = response_error_q;
  assign bist_start_request = start_q;
  assign reload_done = reload_done_q;
  assign host_req0 = host_req0_q;
  assign host_req1 = host_req1_q;
  assign host_write = command_write;
  assign host_table = command_address[14:12];
  assign host_addr = command_address[10:3];
  assign host_wdata = {command_wdata, wide_table ? staging : command_wdata};
  assign table_busy = state == TABLE;

endmodule
