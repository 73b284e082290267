// Stuck-at and transition test patterns applied to a gate netlist of recon through its scan chains
`timescale 1ns / 1ps

module pattern_tb;

  localparam int CHAINS = 8;
  localparam int SHOWN = 20;

  logic        clk = 0;
  logic        reset_n = 0;
  logic        scan_en = 1;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  // free inputs
  logic        bist_start, hready, hsel, hwrite, rec_ready, s0_sof, s0_valid, s1_sof, s1_valid;
  logic [15:0] haddr;
  logic [2:0]  hsize;
  logic [1:0]  htrans;
  logic [31:0] hwdata;
  logic [3:0]  s0_chan, s1_chan;
  logic [15:0] s0_data, s1_data;

  // observed outputs
  wire         bist_done, bist_fail, hreadyout, hresp, rec_valid, s0_ready, s1_ready;
  wire  [31:0] hrdata;
  wire  [63:0] rec_data;

  recon dut (
    .s0_data    (s0_data),
    .s0_chan    (s0_chan),
    .s0_sof     (s0_sof),
    .s0_valid   (s0_valid),
    .s0_ready   (s0_ready),
    .s1_data    (s1_data),
    .s1_chan    (s1_chan),
    .s1_sof     (s1_sof),
    .s1_valid   (s1_valid),
    .s1_ready   (s1_ready),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .hclk       (1'b0),
    .hresetn    (reset_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  string       data;
  int          patterns;
  int          applied;
  int          longest;
  int          expected_bits;
  int          stop_after;
  int          capture_ps;
  int          shifts;
  int          captures;
  string       input_base [$];
  int          input_index [$];
  string       output_base [$];
  int          output_index [$];
  int          compared;
  int          wrong;
  int          unknown;
  int          first_pattern = -1;
  bit          ended_early;

  // The pattern file names bus bits as name[i]; a plain name has index -1.
  function automatic void split_name(string name, output string base, output int index);
    index = -1;
    base = name;
    if (name.len() > 3 && name[name.len() - 1] == "]")
      for (int position = name.len() - 2; position > 0; position--)
        if (name[position] == "[") begin
          base = name.substr(0, position - 1);
          index = name.substr(position + 1, name.len() - 2).atoi();
          break;
        end
  endfunction

  function automatic bit set_input(string base, int index, logic value);
    case (base)
      "bist_start": bist_start = value;
      "hready":     hready = value;
      "hsel":       hsel = value;
      "hwrite":     hwrite = value;
      "rec_ready":  rec_ready = value;
      "s0_sof":     s0_sof = value;
      "s0_valid":   s0_valid = value;
      "s1_sof":     s1_sof = value;
      "s1_valid":   s1_valid = value;
      "haddr":      haddr[index] = value;
      "hsize":      hsize[index] = value;
      "htrans":     htrans[index] = value;
      "hwdata":     hwdata[index] = value;
      "s0_chan":    s0_chan[index] = value;
      "s0_data":    s0_data[index] = value;
      "s1_chan":    s1_chan[index] = value;
      "s1_data":    s1_data[index] = value;
      default:      return 0;
    endcase
    return 1;
  endfunction

  function automatic int code(logic value);
    return $isunknown(value) ? 2 : int'(value);
  endfunction

  // 0 or 1, 2 for an unknown bit, -1 for a name that is no observed output
  function automatic int get_output(string base, int index);
    case (base)
      "bist_done": return code(bist_done);
      "bist_fail": return code(bist_fail);
      "hreadyout": return code(hreadyout);
      "hresp":     return code(hresp);
      "rec_valid": return code(rec_valid);
      "s0_ready":  return code(s0_ready);
      "s1_ready":  return code(s1_ready);
      "hrdata":    return code(hrdata[index]);
      "rec_data":  return code(rec_data[index]);
      default:     return -1;
    endcase
  endfunction

  function automatic bit all_masked(string bits);
    for (int position = 0; position < bits.len(); position++)
      if (bits[position] != "X") return 0;
    return 1;
  endfunction

  function automatic void clear_inputs();
    {bist_start, hready, hsel, hwrite, rec_ready, s0_sof, s0_valid, s1_sof, s1_valid} = '0;
    {haddr, hsize, htrans, hwdata, s0_chan, s0_data, s1_chan, s1_data} = '0;
  endfunction

  function automatic void give_up(string reason);
    $display("PATTERNS FAIL %s", reason);
    $finish;
  endfunction

  function automatic void read_names(string path, bit is_input, ref string bases [$], ref int indices [$]);
    int    file;
    string name;
    string base;
    int    index;
    file = $fopen(path, "r");
    if (file == 0) give_up({"can't open ", path});
    while ($fscanf(file, "%s", name) == 1) begin
      split_name(name, base, index);
      if (is_input ? !set_input(base, index, 1'b0) : get_output(base, index) < 0)
        give_up({path, " names ", name, ", which the bench does not drive or observe"});
      bases.push_back(base);
      indices.push_back(index);
    end
    $fclose(file);
  endfunction

  // A bit seen as x or z is counted apart: a fault may leave a value unknown without a difference.
  function automatic void mismatch(int pattern, string where, int expected, int seen);
    if (seen > 1) begin
      unknown++;
      if (unknown <= SHOWN)
        $display("PATTERNS UNKNOWN pattern %0d %s: expected %0d, seen x", pattern, where, expected);
    end else begin
      wrong++;
      if (wrong <= SHOWN)
        $display("PATTERNS MISMATCH pattern %0d %s: expected %0d, seen %0d", pattern, where, expected, seen);
    end
  endfunction

  initial begin
    int          pattern;
    int          previous;
    string       kind;
    string       in_bits;
    string       out_bits;
    logic [23:0] word;
    logic [7:0]  load;
    logic [7:0]  value;
    logic [7:0]  care;
    int          seen;

    if (!$value$plusargs("data=%s", data)) give_up("no +data");
    if (!$value$plusargs("patterns=%d", patterns)) give_up("no +patterns");
    if (!$value$plusargs("longest=%d", longest)) give_up("no +longest");
    if (!$value$plusargs("bits=%d", expected_bits)) give_up("no +bits");
    if (!$value$plusargs("apply=%d", applied)) applied = patterns;
    if (!$value$plusargs("stop_after=%d", stop_after)) stop_after = 0;
    if (!$value$plusargs("capture_ps=%d", capture_ps)) capture_ps = 0;
    if (patterns < 1 || applied < 1 || applied > patterns || longest < 1) give_up("nothing to apply");

    read_names({data, "/inputs.txt"}, 1, input_base, input_index);
    read_names({data, "/outputs.txt"}, 0, output_base, output_index);
    shifts = $fopen({data, "/shifts.hex"}, "r");
    captures = $fopen({data, "/captures.txt"}, "r");
    if (shifts == 0 || captures == 0) give_up({"can't open the shift or capture data in ", data});

    // start state
    clear_inputs();
    repeat (2) begin
      #25 clk = 1;
      #25 clk = 0;
    end
    reset_n = 1;

    // Block b loads applied pattern b and unloads pattern b - 1; the last block only unloads.
    previous = -1;
    for (int block = 0; block <= applied; block++) begin
      if (block < applied)
        if ($fscanf(captures, "%d %s %s %s", pattern, kind, in_bits, out_bits) != 4 ||
            in_bits.len() != input_base.size() || out_bits.len() != output_base.size()) begin
          ended_early = 1;
          break;
        end else if (kind != "capture" && kind != "reset" && kind != "chain" && kind != "transition")
          give_up($sformatf("pattern %0d is of kind %s, which the bench does not apply", pattern, kind));
        else if (kind == "transition" && (capture_ps < 1000 || !all_masked(out_bits)))
          give_up($sformatf("pattern %0d is a transition pattern without a capture period or with a strobed output",
                            pattern));
      if (block == 0) first_pattern = pattern;

      // A transition pattern's inputs are set before its load and held until scan_en rises after
      // the capture edge. The shift ignores them, since every flop takes SCD and every gate is open.
      if (block < applied && kind == "transition")
        for (int bit_index = 0; bit_index < input_base.size(); bit_index++)
          void'(set_input(input_base[bit_index], input_index[bit_index], in_bits[bit_index] == "1"));

      for (int cycle = 0; cycle < longest; cycle++) begin
        if ($fscanf(shifts, "%h", word) != 1) begin
          ended_early = 1;
          break;
        end
        {load, value, care} = word;
        scan_in = block < applied ? load : 8'h00;
        #24;
        if (block > 0)
          for (int chain = 0; chain < CHAINS; chain++)
            if (care[chain]) begin
              compared++;
              if (scan_out[chain] !== value[chain])
                mismatch(previous, $sformatf("chain %0d cycle %0d", chain, cycle), value[chain], code(scan_out[chain]));
            end
        #1 clk = 1;
        #25 clk = 0;
        if (stop_after > 0 && wrong >= stop_after) break;
      end
      if (ended_early || block == applied || (stop_after > 0 && wrong >= stop_after)) break;

      // The chain test keeps scan_en high and gives no clock between its load and its unload.
      if (kind == "chain") begin
        previous = pattern;
        continue;
      end

      // Launch and capture: scan_en falls half a shift period after the last shift edge, one shift
      // period passes before the launch edge, the capture edge follows one capture period later, and
      // scan_en rises one shift period after the end of the capture cycle, as the tester's vectors do.
      if (kind == "transition") begin
        scan_en = 0;
        scan_in = 0;
        #50;
        clk = 1;
        #(capture_ps / 2 * 1ps) clk = 0;
        #((capture_ps - capture_ps / 2) * 1ps) clk = 1;
        #(capture_ps / 2 * 1ps) clk = 0;
        #((capture_ps - capture_ps / 2) * 1ps);
        #50;
        scan_en = 1;
        clear_inputs();
        previous = pattern;
        continue;
      end

      // capture or reset cycle
      scan_en = 0;
      scan_in = 0;
      for (int bit_index = 0; bit_index < input_base.size(); bit_index++)
        void'(set_input(input_base[bit_index], input_index[bit_index], in_bits[bit_index] == "1"));
      if (kind == "reset") reset_n = 0;
      #24;
      if (kind == "capture")
        for (int bit_index = 0; bit_index < output_base.size(); bit_index++)
          if (out_bits[bit_index] != "X") begin
            compared++;
            seen = get_output(output_base[bit_index], output_index[bit_index]);
            if (seen != (out_bits[bit_index] == "1"))
              mismatch(pattern, {"output ", output_base[bit_index],
                       output_index[bit_index] < 0 ? "" : $sformatf("[%0d]", output_index[bit_index])},
                       out_bits[bit_index] == "1", seen);
          end
      // The reset cycle keeps the clock low and lets the resets go at mid-period.
      if (kind == "capture") begin
        #1 clk = 1;
        #25 clk = 0;
      end else begin
        #1 reset_n = 1;
        #25;
      end
      scan_en = 1;
      clear_inputs();
      previous = pattern;
      if (stop_after > 0 && wrong >= stop_after) break;
    end

    if (!ended_early && applied == patterns && !(stop_after > 0 && wrong >= stop_after) &&
        ($fscanf(shifts, "%h", word) == 1 || $fscanf(captures, "%s", kind) == 1)) begin
      $display("PATTERNS FAIL the data in %s go on past %0d patterns", data, patterns);
      $finish;
    end

    if (ended_early)
      $display("PATTERNS FAIL the data in %s end early, after %0d bits compared", data, compared);
    else if (wrong)
      $display("PATTERNS FAIL %0d of %0d compared bits differ in %0d patterns, %0d unknown%s", wrong, compared,
               applied, unknown, stop_after > 0 && wrong >= stop_after ? $sformatf(" (stopped after %0d)", stop_after) : "");
    else if (unknown)
      $display("PATTERNS FAIL %0d of %0d compared bits unknown in %0d patterns", unknown, compared, applied);
    else if (compared == 0)
      $display("PATTERNS FAIL no bits compared");
    else if (compared != expected_bits)
      $display("PATTERNS FAIL %0d bits compared where the pattern file has %0d", compared, expected_bits);
    else
      $display("PATTERNS PASS %0d patterns (%0d to %0d), %0d bits compared", applied, first_pattern, previous, compared);
    $finish;
  end

endmodule
