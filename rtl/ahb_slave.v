// AHB-Lite slave of the hclk domain and its side of the crossing to clk.
// A transfer is checked in its address phase and refused at once with the
// two-cycle ERROR response if it is malformed, unmapped or the clk domain is in
// reset. Otherwise its address and write data go into holding registers and the
// request is raised, and the data phase ends as soon as the acknowledge is seen.
module ahb_slave (
  input             hclk,
  input             hresetn,
  input             scan_en,
  input             hsel,
  input      [15:0] haddr,
  input      [1:0]  htrans,
  input             hwrite,
  input      [2:0]  hsize,
  input             hready,
  input      [31:0] hwdata,
  output     [31:0] hrdata,
  output            hreadyout,
  output            hresp,
  input             clk_reset_n,
  output            request,
  output     [15:2] request_address,
  output            request_write,
  output     [31:0] request_wdata,
  input             acknowledge,
  input      [31:0] response_rdata,
  input             response_error
);

  localparam IDLE         = 3'd0;
  localparam ERROR_FIRST  = 3'd1;
  localparam ERROR_SECOND = 3'd2;
  localparam WRITE_DATA   = 3'd3;
  localparam LAUNCH       = 3'd4;
  localparam WAIT         = 3'd5;

  wire        clk_up;
  wire        acknowledge_seen;
  wire        address_clk;
  wire        wdata_clk;
  wire        rdata_clk;
  reg  [2:0]  state;
  reg         hreadyout_q;
  reg         hresp_q;
  reg         request_q;
  reg  [15:2] hold_address;
  reg         hold_write;
  reg  [31:0] hold_wdata;
  reg  [31:0] hrdata_q;
  reg         register_mapped;

  // The clk domain's reset state, seen on hclk edges only
  reset_state_sync u_clk_reset_sync (
    .clk           (hclk),
    .other_reset_n (clk_reset_n),
    .up            (clk_up)
  );

  sync_bit u_acknowledge_sync (
    .clk     (hclk),
    .reset_n (hresetn),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // address phase checks
  always @(*) begin
    case (haddr[6:2])
      5'd0, 5'd1, 5'd2, 5'd4, 5'd5, 5'd6, 5'd8, 5'd9, 5'd10, 5'd12, 5'd13, 5'd16, 5'd17:
        register_mapped = 1'b1;
      default:
        register_mapped = 1'b0;
    endcase
  end

  wire ready_cycle = state == IDLE || state == ERROR_SECOND;
  wire transfer = ready_cycle && hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  wire well_formed = hsize == 3'b010 && haddr[1:0] == 2'b00;
  wire register_hit = !haddr[15] && haddr[14:7] == 8'h00 && register_mapped;
  wire table_hit = haddr[15] && haddr[14:13] != 2'b11 && (haddr[14:13] == 2'b00 || !haddr[2]);
  wire accepted = transfer && well_formed && (register_hit || table_hit) && clk_up;
  wire answered = state == WAIT && clk_up && acknowledge_seen;

  // transfer state
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          state <= IDLE;
          if (transfer && !accepted) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
            hreadyout_q <= 1'b0;
          end else if (accepted) begin
            hreadyout_q <= 1'b0;
            if (hwrite) begin
              state <= WRITE_DATA;
            end else if (!acknowledge_seen) begin
              state <= WAIT;
              request_q <= 1'b1;
            end else begin
              state <= LAUNCH;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end

        WRITE_DATA, LAUNCH: begin
          if (!clk_up) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= WAIT;
            request_q <= 1'b1;
          end else begin
            state <= LAUNCH;
          end
        end

        WAIT: begin
          if (!clk_up || (acknowledge_seen && response_error)) begin
            state <= ERROR_FIRST;
            hresp_q <= 1'b1;
            request_q <= 1'b0;
          end else if (acknowledge_seen) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
            request_q <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      endcase
    end
  end

  // holding registers, stable while the request is high
  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (accepted),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always @(posedge address_clk) begin
    hold_address <= haddr[15:2];
    hold_write <= hwrite;
  end

  clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (state == WRITE_DATA),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk)
    hold_wdata <= hwdata;

  // read data, taken from the clk side once its acknowledge is seen
  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (answered),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn)
      hrdata_q <= 32'h0000_0000;
    else
      hrdata_q <= response_rdata;
  end

  assign hrdata = hrdata_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign request = request_q;
  assign request_address = hold_address;
  assign request_write = hold_write;
  assign request_wdata = hold_wdata;

endmodule
