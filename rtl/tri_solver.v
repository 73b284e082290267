// Forward and back substitution through the stored Cholesky factor. Five slots
// share one five-stage loop (link multiply, subtract, scale multiply), each slot
// passing one stage per cycle, so a fit takes ten steps of five cycles. Three
// update multipliers work beside the loop on the same row: forward they fold the
// older solved values into the next partial, backward they push the newest
// amplitude into the lower partials. Rows are read into each slot ahead of use by
// an earliest-deadline arbiter, with rows 0 and 1 of a new fit read first.
// Operand and stage banks are clocked only for the steps that read them, as
// told by the loop's own valid bits and step counts, so that an empty slot, an
// unused side product and drained lanes leave them all still.
module tri_solver #(parameter TAG_W = 42) (
  input clk,
  input reset_n,
  input reset_sync_n,
  input scan_en,
  input fit_valid,
  input [159:0] b_vector,
  input [7:0] chol_base,
  input [TAG_W-1:0] tag_in,
  output chol_rd,
  output [7:0] chol_addr,
  input [63:0] chol_rdata,
  output a_valid,
  output [159:0] a_vector,
  output [TAG_W-1:0] tag_out
);

  // Step s of a fit: s = 0..4 solves y_s, s = 5..9 solves a_(9-s).

  // Functions are automatic and every process has its own loop index. A static
  // argument written in the clocked loop control is read by synthesis as a
  // register that also drives sum_step, and the loop then never advances.

  function automatic [2:0] target_of;
    input [3:0] step;
    target_of = (step <= 4'd4) ? step[2:0] : 3'd1 - step[2:0];
  endfunction

  // field of L used by the loop multiplier (1 to 4)
  function automatic [2:0] link_field_of;
    input [3:0] step;
    link_field_of = (step <= 4'd4) ? step[2:0] : 3'd2 - step[2:0];
  endfunction

  function automatic link_used;
    input [3:0] step;
    link_used = (step != 4'd0) && (step != 4'd5);
  endfunction

  // a row is fetched in this step for the next one
  function automatic row_fetch;
    input [3:0] step;
    row_fetch = (step >= 4'd1 && step <= 4'd3) || (step >= 4'd6 && step <= 4'd8);
  endfunction

  function automatic [2:0] fetch_row_of;
    input [3:0] step;
    fetch_row_of = (step <= 4'd4) ? step[2:0] + 3'd1 : 3'd1 - step[2:0];
  endfunction

  function automatic forward_update;
    input [3:0] step;
    input [1:0] unit;
    forward_update = (step <= 4'd4) && (step >= {2'b00, unit} + 4'd2);
  endfunction

  function automatic backward_update;
    input [3:0] step;
    input [1:0] unit;
    backward_update = (step >= 4'd6) && (step <= 4'd8 - {2'b00, unit});
  endfunction

  // One-hot slot at each phase, slot k + 1 following slot k. Each phase has its
  // own copy to keep the fanout of the select lines down.
  reg [4:0] ring;
  reg [4:0] at_phase1;
  reg [4:0] at_phase2;
  reg [4:0] at_phase3;
  reg [4:0] at_phase4;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring <= 5'b00001;
      at_phase1 <= 5'b10000;
      at_phase2 <= 5'b01000;
      at_phase3 <= 5'b00100;
      at_phase4 <= 5'b00010;
    end else begin
      ring <= {ring[3:0], ring[4]};
      at_phase1 <= {at_phase1[3:0], at_phase1[4]};
      at_phase2 <= {at_phase2[3:0], at_phase2[4]};
      at_phase3 <= {at_phase3[3:0], at_phase3[4]};
      at_phase4 <= {at_phase4[3:0], at_phase4[4]};
    end
  end

  // loop control, one set per stage
  reg ahead_active;
  reg [3:0] ahead_step;
  reg ahead_fetched;
  reg ahead_write;
  reg [2:0] ahead_target;
  reg ahead_done;
  reg link_active;
  reg [3:0] link_step;
  reg sum_active;
  reg [3:0] sum_step;
  reg sum_fetched;
  reg scale_active;
  reg [3:0] scale_step;
  reg scale_fetched;
  reg round_active;
  reg [3:0] round_step;
  reg round_fetched;

  // slot bookkeeping
  reg [4:0] busy;
  reg [4:0] start_pending;
  wire start_here = |(start_pending & ring);
  wire issue_active = start_here | ahead_active;
  wire [3:0] issue_step = start_here ? 4'd0 : ahead_step;
  wire issue_fetched = start_here ? 1'b0 : ahead_fetched;

  // slot choice: first free slot to reach phase 0
  wire [4:0] free = ~busy | ({5{ahead_done}} & ring);
  wire [4:0] pick = (|(at_phase4 & free)) ? at_phase4 :
                    (|(at_phase3 & free)) ? at_phase3 :
                    (|(at_phase2 & free)) ? at_phase2 :
                    (|(at_phase1 & free)) ? at_phase1 : ring;
  wire [4:0] allocate = {5{fit_valid}} & pick;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 5'd0;
      start_pending <= 5'd0;
    end else begin
      busy <= allocate | (busy & ~({5{ahead_done}} & ring));
      start_pending <= allocate | (start_pending & ~ring);
    end
  end

  // slot storage
  wire [31:0] partial [0:24];
  wire [11:0] diagonal [0:24];
  wire [47:0] row_of [0:4];
  wire [7:0] base_of [0:4];
  wire [TAG_W-1:0] tag_of [0:4];

  // Cholesky read pipeline towards the capture cycle
  reg [2:0] request_valid;
  wire [4:0] request_slot [0:2];
  wire [2:0] request_row [0:2];
  wire [2:0] request_diagonal;
  wire [2:0] request_keep_row;
  wire capture = request_valid[2];

  // results fed back into the slots
  wire [31:0] solved;
  wire [31:0] back_result [0:2];
  wire [2:0] back_write;

  genvar slot;
  genvar word;
  generate
    for (slot = 0; slot < 5; slot = slot + 1) begin : slots

      for (word = 0; word < 5; word = word + 1) begin : partials
        wire solved_hit = ahead_write && ring[slot] && (ahead_target == word);
        wire back_hit;
        wire [31:0] back_value;
        if (word < 3) begin : lower
          assign back_hit = back_write[word] && at_phase2[slot];
          assign back_value = back_result[word];
        end else begin : upper
          assign back_hit = 1'b0;
          assign back_value = 32'd0;
        end
        wire load = allocate[slot] | solved_hit | back_hit;
        wire gated;
        reg [31:0] value;

        clock_gate u_gate (
          .clk(clk),
          .enable(load),
          .test_enable(scan_en),
          .gated_clk(gated)
        );

        always @(posedge gated) begin
          if (allocate[slot])
            value <= b_vector[32 * word +: 32];
          else if (solved_hit)
            value <= solved;
          else
            value <= back_value;
        end

        assign partial[5 * slot + word] = value;
      end

      for (word = 0; word < 5; word = word + 1) begin : diagonals
        wire load = capture && request_slot[2][slot] && request_diagonal[2] && (request_row[2] == word);
        wire gated;
        reg [11:0] value;

        clock_gate u_gate (
          .clk(clk),
          .enable(load),
          .test_enable(scan_en),
          .gated_clk(gated)
        );

        always @(posedge gated) begin
          value <= chol_rdata[11:0];
        end

        assign diagonal[5 * slot + word] = value;
      end

      // read-ahead row, fields L(r, 0) to L(r, 3)
      wire row_load = capture && request_slot[2][slot] && request_keep_row[2];
      wire row_gated;
      reg [47:0] row;

      clock_gate u_row_gate (
        .clk(clk),
        .enable(row_load),
        .test_enable(scan_en),
        .gated_clk(row_gated)
      );

      always @(posedge row_gated) begin
        row <= chol_rdata[59:12];
      end

      // fit tag and table base
      wire entry_gated;
      reg [TAG_W-1:0] tag;
      reg [7:0] base;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(allocate[slot]),
        .test_enable(scan_en),
        .gated_clk(entry_gated)
      );

      always @(posedge entry_gated) begin
        tag <= tag_in;
        base <= chol_base;
      end

      assign row_of[slot] = row;
      assign base_of[slot] = base;
      assign tag_of[slot] = tag;
    end
  endgenerate

  // slot selection muxes
  reg [31:0] coming_partial [0:4];
  reg [47:0] next_row;
  reg [TAG_W-1:0] coming_tag;
  reg [31:0] link_partial;
  reg [31:0] sum_partial [0:2];
  reg [11:0] sum_diagonal;
  integer index;
  integer part;

  always @* begin
    next_row = 48'd0;
    coming_tag = {TAG_W{1'b0}};
    link_partial = 32'd0;
    sum_diagonal = 12'd0;
    for (part = 0; part < 5; part = part + 1)
      coming_partial[part] = 32'd0;
    for (part = 0; part < 3; part = part + 1)
      sum_partial[part] = 32'd0;
    for (index = 0; index < 5; index = index + 1) begin
      next_row = next_row | ({48{at_phase4[index]}} & row_of[index]);
      coming_tag = coming_tag | ({TAG_W{at_phase4[index]}} & tag_of[index]);
      for (part = 0; part < 5; part = part + 1) begin
        coming_partial[part] = coming_partial[part] | ({32{at_phase4[index]}} & partial[5 * index + part]);
        link_partial = link_partial | ({32{at_phase1[index] && (target_of(link_step) == part[2:0])}} & partial[5 * index + part]);
        sum_diagonal = sum_diagonal | ({12{at_phase2[index] && (target_of(sum_step) == part[2:0])}} & diagonal[5 * index + part]);
      end
      for (part = 0; part < 3; part = part + 1)
        sum_partial[part] = sum_partial[part] | ({32{at_phase2[index]}} & partial[5 * index + part]);
    end
  end

  // The slot at phase 4 is picked a cycle ahead, so that the update
  // multipliers and the transparency unit see registers. Its storage can only
  // change in between by an allocation, whose b vector is taken instead.
  wire coming_allocate = |(allocate & at_phase4);
  wire [31:0] issue_partial [0:4];
  reg [31:0] issue_last [3:4];
  reg [TAG_W-1:0] issue_tag;

  // Partials 0 to 2 feed the forward updates of the next step; 1 to 4 and the
  // tag leave with the record after step 9.
  wire [3:0] next_step = round_step + 4'd1;
  wire coming_runs = round_active && (round_step != 4'd9);
  wire coming_done = round_active && (round_step == 4'd9);
  wire [3:0] issue_load;

  assign issue_load[0] = coming_runs && forward_update(next_step, 2'd0);
  assign issue_load[1] = (coming_runs && forward_update(next_step, 2'd1)) || coming_done;
  assign issue_load[2] = (coming_runs && forward_update(next_step, 2'd2)) || coming_done;
  assign issue_load[3] = coming_done;

  genvar issue_bank;
  generate
    for (issue_bank = 0; issue_bank < 3; issue_bank = issue_bank + 1) begin : issue_banks
      wire gated;
      reg [31:0] value;

      clock_gate u_gate (
        .clk(clk),
        .enable(issue_load[issue_bank]),
        .test_enable(scan_en),
        .gated_clk(gated)
      );

      always @(posedge gated)
        value <= coming_allocate ? b_vector[32 * issue_bank +: 32] : coming_partial[issue_bank];

      assign issue_partial[issue_bank] = value;
    end
  endgenerate

  wire issue_done_clk;

  clock_gate u_issue_done_gate (
    .clk(clk),
    .enable(issue_load[3]),
    .test_enable(scan_en),
    .gated_clk(issue_done_clk)
  );

  always @(posedge issue_done_clk) begin
    issue_last[3] <= coming_allocate ? b_vector[96 +: 32] : coming_partial[3];
    issue_last[4] <= coming_allocate ? b_vector[128 +: 32] : coming_partial[4];
    issue_tag <= coming_allocate ? tag_in : coming_tag;
  end

  assign issue_partial[3] = issue_last[3];
  assign issue_partial[4] = issue_last[4];

  // Phase 4 picks the coefficients of the slot's next step, so that the
  // multipliers start from registers. A row must therefore be in by phase 3.
  reg [11:0] next_link;
  reg [11:0] link_coefficient;
  wire [35:0] update_coefficient;
  reg forward_issue;

  always @* begin
    case (link_field_of(next_step))
      3'd1: next_link = next_row[11:0];
      3'd2: next_link = next_row[23:12];
      3'd3: next_link = next_row[35:24];
      default: next_link = next_row[47:36];
    endcase
  end

  wire link_coefficient_clk;

  clock_gate u_link_coefficient_gate (
    .clk(clk),
    .enable(coming_runs && link_used(next_step)),
    .test_enable(scan_en),
    .gated_clk(link_coefficient_clk)
  );

  always @(posedge link_coefficient_clk)
    link_coefficient <= next_link;

  // Field 0 serves every step that any update unit works on, so the operand
  // select goes with it.
  genvar field;
  generate
    for (field = 0; field < 3; field = field + 1) begin : coefficient_banks
      wire gated;

      clock_gate u_gate (
        .clk(clk),
        .enable(coming_runs && (forward_update(next_step, field) || backward_update(next_step, field))),
        .test_enable(scan_en),
        .gated_clk(gated)
      );

      reg [11:0] value;

      always @(posedge gated)
        value <= next_row[12 * field +: 12];

      assign update_coefficient[12 * field +: 12] = value;

      if (field == 0) begin : select
        always @(posedge gated)
          forward_issue <= next_step <= 4'd4;
      end
    end
  endgenerate

  wire [33:0] link_product;
  wire [33:0] update_product [0:2];
  wire [33:0] scale_product;

  solver_multiplier u_link (
    .clk(clk),
    .scan_en(scan_en),
    .stage_load(issue_active && link_used(issue_step)),
    .product_load(link_active && link_used(link_step)),
    .coefficient({link_coefficient[11], link_coefficient}),
    .value(solved),
    .product(link_product)
  );

  genvar unit;
  generate
    for (unit = 0; unit < 3; unit = unit + 1) begin : updates
      wire [11:0] coefficient = update_coefficient[12 * unit +: 12];

      solver_multiplier u_update (
        .clk(clk),
        .scan_en(scan_en),
        .stage_load(issue_active && (forward_update(issue_step, unit) || backward_update(issue_step, unit))),
        .product_load(link_active && (forward_update(link_step, unit) || backward_update(link_step, unit))),
        .coefficient({coefficient[11], coefficient}),
        .value(forward_issue ? issue_partial[unit] : solved),
        .product(update_product[unit])
      );
    end
  endgenerate

  // phase 1: the partial of the step is picked ahead of the subtraction
  reg [31:0] step_partial;
  wire step_partial_clk;

  clock_gate u_step_partial_gate (
    .clk(clk),
    .enable(link_active),
    .test_enable(scan_en),
    .gated_clk(step_partial_clk)
  );

  always @(posedge step_partial_clk) begin
    step_partial <= link_partial;
  end

  // phase 2: subtract and select
  wire [31:0] link_term = link_used(sum_step) ? link_product[31:0] : 32'd0;
  wire [31:0] forward_term0 = forward_update(sum_step, 2'd0) ? update_product[0][31:0] : 32'd0;
  wire [31:0] forward_term1 = forward_update(sum_step, 2'd1) ? update_product[1][31:0] : 32'd0;
  wire [31:0] forward_term2 = forward_update(sum_step, 2'd2) ? update_product[2][31:0] : 32'd0;
  reg [31:0] difference;
  wire scale_operand_clk;

  // operands of the scale multiplier, held while the sum stage is empty
  clock_gate u_scale_operand_gate (
    .clk(clk),
    .enable(sum_active),
    .test_enable(scan_en),
    .gated_clk(scale_operand_clk)
  );

  always @(posedge scale_operand_clk) begin
    difference <= step_partial - link_term - forward_term0 - forward_term1 - forward_term2;
  end

  assign back_write[0] = sum_active && backward_update(sum_step, 2'd0);
  assign back_write[1] = sum_active && backward_update(sum_step, 2'd1);
  assign back_write[2] = sum_active && backward_update(sum_step, 2'd2);
  assign back_result[0] = sum_partial[0] - update_product[0][31:0];
  assign back_result[1] = sum_partial[1] - update_product[1][31:0];
  assign back_result[2] = sum_partial[2] - update_product[2][31:0];

  // Phase 2 picks the reciprocal diagonal. Row 0 of a fit that starts right
  // away can arrive in this very cycle, so it bypasses its slot register.
  wire diagonal_arriving = capture && request_diagonal[2] && (request_slot[2] == at_phase2) && (request_row[2] == target_of(sum_step));
  reg [11:0] scale_diagonal;

  always @(posedge scale_operand_clk) begin
    scale_diagonal <= diagonal_arriving ? chol_rdata[11:0] : sum_diagonal;
  end

  // Phases 3 and 4: scale by the reciprocal diagonal. The product launches
  // the record's energy path and stays on the free clock.
  solver_multiplier #(
    .GATED_PRODUCT(0)
  ) u_scale (
    .clk(clk),
    .scan_en(scan_en),
    .stage_load(scale_active),
    .product_load(1'b1),
    .coefficient({1'b0, scale_diagonal}),
    .value(difference),
    .product(scale_product)
  );

  assign solved = scale_product[33:2];

  // Cholesky reads: new fit rows 0 and 1 first, then the slot nearest its deadline
  reg entry_second;
  reg [4:0] entry_slot;

  // A row read for step s + 1 may be granted from phase 1 of step s - 1 to
  // phase 0 of step s, so the slot at phase 0 is served first.
  wire need_phase0 = issue_active && row_fetch(issue_step) && !issue_fetched;
  wire need_phase4 = round_active && row_fetch(round_step + 4'd1) && !round_fetched;
  wire need_phase3 = scale_active && row_fetch(scale_step + 4'd1) && !scale_fetched;
  wire need_phase2 = sum_active && row_fetch(sum_step + 4'd1) && !sum_fetched;
  wire need_phase1 = link_active && row_fetch(link_step + 4'd1);

  wire entry_read = fit_valid | entry_second;
  wire grant_phase4 = !entry_read && !need_phase0 && need_phase4;
  wire grant_phase3 = !entry_read && !need_phase0 && !need_phase4 && need_phase3;
  wire grant_phase2 = !entry_read && !need_phase0 && !need_phase4 && !need_phase3 && need_phase2;
  wire grant_phase1 = !entry_read && !need_phase0 && !need_phase4 && !need_phase3 && !need_phase2 && need_phase1;
  wire grant = entry_read | need_phase0 | need_phase4 | need_phase3 | need_phase2 | need_phase1;

  reg [4:0] grant_slot;
  reg [3:0] grant_step;
  reg [2:0] grant_row;
  reg grant_diagonal;
  reg grant_keep_row;

  always @* begin
    if (fit_valid) begin
      grant_slot = pick;
      grant_step = 4'd0;
    end else if (entry_second) begin
      grant_slot = entry_slot;
      grant_step = 4'd0;
    end else if (need_phase0) begin
      grant_slot = ring;
      grant_step = issue_step;
    end else if (need_phase4) begin
      grant_slot = at_phase4;
      grant_step = round_step + 4'd1;
    end else if (need_phase3) begin
      grant_slot = at_phase3;
      grant_step = scale_step + 4'd1;
    end else if (need_phase2) begin
      grant_slot = at_phase2;
      grant_step = sum_step + 4'd1;
    end else begin
      grant_slot = at_phase1;
      grant_step = link_step + 4'd1;
    end
    if (fit_valid)
      grant_row = 3'd0;
    else if (entry_second)
      grant_row = 3'd1;
    else
      grant_row = fetch_row_of(grant_step);
    grant_diagonal = fit_valid | entry_second | (grant_step <= 4'd3);
    grant_keep_row = !fit_valid;
  end

  reg [7:0] grant_base;
  integer base_index;

  always @* begin
    grant_base = 8'd0;
    for (base_index = 0; base_index < 5; base_index = base_index + 1)
      grant_base = grant_base | ({8{grant_slot[base_index]}} & base_of[base_index]);
    if (fit_valid)
      grant_base = chol_base;
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_second <= 1'b0;
      entry_slot <= 5'd0;
    end else begin
      entry_second <= fit_valid;
      if (fit_valid)
        entry_slot <= pick;
    end
  end

  // macro request registers
  reg read_request;
  reg [7:0] read_address;

  always @(posedge clk) begin
    if (!reset_sync_n) begin
      read_request <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read_request <= grant;
      read_address <= grant_base + {5'd0, grant_row};
    end
  end

  assign chol_rd = read_request;
  assign chol_addr = read_address;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      request_valid <= 3'd0;
    else
      request_valid <= {request_valid[1:0], grant};
  end

  // each request stage loads with its valid bit
  wire [2:0] request_load = {request_valid[1:0], grant};

  genvar request_stage;
  generate
    for (request_stage = 0; request_stage < 3; request_stage = request_stage + 1) begin : request_stages
      wire gated;

      clock_gate u_gate (
        .clk(clk),
        .enable(request_load[request_stage]),
        .test_enable(scan_en),
        .gated_clk(gated)
      );

      reg [4:0] slot_q;
      reg [2:0] row_q;
      reg diagonal_q;
      reg keep_row_q;

      if (request_stage == 0) begin : first
        always @(posedge gated) begin
          slot_q <= grant_slot;
          row_q <= grant_row;
          diagonal_q <= grant_diagonal;
          keep_row_q <= grant_keep_row;
        end
      end else begin : later
        always @(posedge gated) begin
          slot_q <= request_slot[request_stage - 1];
          row_q <= request_row[request_stage - 1];
          diagonal_q <= request_diagonal[request_stage - 1];
          keep_row_q <= request_keep_row[request_stage - 1];
        end
      end

      assign request_slot[request_stage] = slot_q;
      assign request_row[request_stage] = row_q;
      assign request_diagonal[request_stage] = diagonal_q;
      assign request_keep_row[request_stage] = keep_row_q;
    end
  endgenerate

  // loop control pipeline
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      link_active <= 1'b0;
      link_step <= 4'd0;
      sum_active <= 1'b0;
      sum_step <= 4'd0;
      sum_fetched <= 1'b0;
      scale_active <= 1'b0;
      scale_step <= 4'd0;
      scale_fetched <= 1'b0;
      round_active <= 1'b0;
      round_step <= 4'd0;
      round_fetched <= 1'b0;
      ahead_active <= 1'b0;
      ahead_step <= 4'd0;
      ahead_fetched <= 1'b0;
      ahead_write <= 1'b0;
      ahead_target <= 3'd0;
      ahead_done <= 1'b0;
    end else begin
      link_active <= issue_active;
      link_step <= issue_step;
      sum_active <= link_active;
      sum_step <= link_step;
      sum_fetched <= grant_phase1;
      scale_active <= sum_active;
      scale_step <= sum_step;
      scale_fetched <= sum_fetched | grant_phase2;
      round_active <= scale_active;
      round_step <= scale_step;
      round_fetched <= scale_fetched | grant_phase3;
      ahead_active <= round_active && (round_step != 4'd9);
      ahead_step <= round_step + 4'd1;
      ahead_fetched <= round_fetched | grant_phase4;
      ahead_write <= round_active && (round_step != 4'd9);
      ahead_target <= target_of(round_step);
      ahead_done <= round_active && (round_step == 4'd9);
    end
  end

  // results of the slot at phase 0
  assign a_valid = ahead_done;
  assign a_vector = {issue_partial[4], issue_partial[3], issue_partial[2], issue_partial[1], solved};
  assign tag_out = issue_tag;

endmodule
