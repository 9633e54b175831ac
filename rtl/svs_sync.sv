// We compare every filtered word with the expected mark at all eight phases in three stages,
// which are the conditional negation with six carry-save levels, the remaining levels with the
// final adder, and the threshold test with the peak search. The window logic takes the first
// mark of a search or of a sync window as a match, counts the wedge period in sample words and
// sets wr_inhibit when a window closes without one. After each match the stream is realigned to
// the field samples and the Gray-coded track and sector are decoded into a record, while a
// window that closes unmatched gives a record with the predicted track and sector.
module svs_sync #(
  parameter int SYNC_LEN = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [71:0] filt_data,
  input  logic        filt_valid,

  input  logic        scan_start,
  input  logic        scan_active,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] pattern,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] corr_threshold,
  input  logic [9:0]  wedge_words,
  input  logic [2:0]  window_words,
  input  logic [15:0] wedge_count,

  output logic [71:0] align_data,
  output logic        align_valid,
  output logic        mark,
  output logic [2:0]  mark_phase,

  output logic        rec_valid,
  output logic        rec_matched,
  output logic [15:0] rec_track,
  output logic [8:0]  rec_sector,

  output logic        lock,
  output logic        wr_inhibit
);

  // Correlator sizes
  localparam int HISTORY = (SYNC_LEN + 6) / 8;
  localparam int WIDTH = $clog2(SYNC_LEN * 252 + 1) + 1;
  localparam int OPERANDS = SYNC_LEN + 1;
  localparam int FIRST_LEVELS = 6;

  function automatic int operands_after(int count, int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_to_two(int count);
    int levels;
    levels = 0;
    while (operands_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = levels_to_two(OPERANDS);

  // Each term is biased by +256 so that the tree adds unsigned operands. The bias word removes
  // the 256 * SYNC_LEN again and adds one for every negated term (~y = -y - 1).
  localparam logic [WIDTH-1:0] BIAS = WIDTH'((1 << WIDTH) - 256 * SYNC_LEN);

  function automatic logic [71:0] realign(logic [71:0] later, logic [62:0] earlier,
                                          logic [2:0] phase);
    logic [134:0] joined;
    logic [71:0] field;
    joined = {later, earlier};
    case (phase)
      3'd0: field = joined[0 +: 72];
      3'd1: field = joined[9 +: 72];
      3'd2: field = joined[18 +: 72];
      3'd3: field = joined[27 +: 72];
      3'd4: field = joined[36 +: 72];
      3'd5: field = joined[45 +: 72];
      3'd6: field = joined[54 +: 72];
      default: field = joined[63 +: 72];
    endcase
    return field;
  endfunction

  function automatic logic [9:0] pair_sum(logic [17:0] samples);
    return 10'(signed'(samples[8:0])) + 10'(signed'(samples[17:9]));
  endfunction

  // Negation count
  logic [5:0] negated;
  logic [5:0] negated_count;

  always_comb begin
    negated_count = '0;
    for (int k = 0; k < SYNC_LEN; k++) begin
      negated_count = negated_count + 6'(!pattern[k]);
    end
  end

  always_ff @(posedge clk) begin
    negated <= negated_count;
  end

  // Sample history
  logic [71:0] history [HISTORY];
  logic [8:0] sample [8 * (HISTORY + 1)];

  always_ff @(posedge clk) begin
    if (scan_start) begin
      for (int word = 0; word < HISTORY; word++) begin
        history[word] <= '0;
      end
    end else if (filt_valid && scan_active) begin
      history[0] <= filt_data;
      for (int word = 1; word < HISTORY; word++) begin
        history[word] <= history[word - 1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      sample[8 * HISTORY + lane] = filt_data[9 * lane +: 9];
      for (int word = 0; word < HISTORY; word++) begin
        sample[8 * (HISTORY - 1 - word) + lane] = history[word][9 * lane +: 9];
      end
    end
  end

  // Carry-save trees, registered after FIRST_LEVELS
  logic signed [WIDTH-1:0] correlation [8];

  for (genvar phase = 0; phase < 8; phase++) begin : tree
    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : stage
      localparam int COUNT = operands_after(OPERANDS, level);
      logic [WIDTH-1:0] operand [COUNT];

      if (level == 0) begin : terms
        for (genvar k = 0; k < SYNC_LEN; k++) begin : term
          localparam int INDEX = 8 * HISTORY + phase - SYNC_LEN + 1 + k;
          assign operand[k] = WIDTH'({sample[INDEX][8] ^ pattern[k],
                                      sample[INDEX][7:0] ^ {8{!pattern[k]}}});
        end
        assign operand[SYNC_LEN] = BIAS | WIDTH'(negated);
      end else begin : compress
        localparam int INPUTS = operands_after(OPERANDS, level - 1);
        localparam int GROUPS = INPUTS / 3;
        logic [WIDTH-1:0] source [INPUTS];

        for (genvar index = 0; index < INPUTS; index++) begin : copy
          if (level == FIRST_LEVELS + 1) begin : registered
            always_ff @(posedge clk) begin
              source[index] <= stage[level - 1].operand[index];
            end
          end else begin : direct
            assign source[index] = stage[level - 1].operand[index];
          end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : adder
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          assign a = source[3 * group];
          assign b = source[3 * group + 1];
          assign c = source[3 * group + 2];
          assign operand[2 * group] = a ^ b ^ c;
          assign operand[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 0; rest < INPUTS - 3 * GROUPS; rest++) begin : pass
          assign operand[2 * GROUPS + rest] = source[3 * GROUPS + rest];
        end
      end
    end

    // The sum is registered inside the tree, because as an element of the
    // shared array synthesis merged the eight registers into two memory
    // words, and their bits no longer carried the RTL's names.
    logic signed [WIDTH-1:0] sum;

    always_ff @(posedge clk) begin
      sum <= stage[TREE_LEVELS].operand[0] + stage[TREE_LEVELS].operand[1];
    end

    assign correlation[phase] = sum;
  end

  // Threshold and peak
  logic       threshold_high;
  logic [7:0] above;
  logic [3:0] pick_odd;
  logic signed [WIDTH-1:0] pair_best [4];
  logic [3:0] pair_wins;
  logic [1:0] pair_index;
  logic [2:0] peak_phase;

  assign threshold_high = |corr_threshold[15:WIDTH-1];

  // The pairs are compared against each other at once rather than in a tournament, which
  // keeps one comparator off the path. Ties go to the lower phase at both levels.
  always_comb begin
    for (int phase = 0; phase < 8; phase++) begin
      above[phase] = !correlation[phase][WIDTH-1] && !threshold_high
                  && correlation[phase][WIDTH-2:0] >= corr_threshold[WIDTH-2:0];
    end

    for (int pair = 0; pair < 4; pair++) begin
      pick_odd[pair] = correlation[2 * pair + 1] > correlation[2 * pair];
      pair_best[pair] = pick_odd[pair] ? correlation[2 * pair + 1] : correlation[2 * pair];
    end

    for (int pair = 0; pair < 4; pair++) begin
      pair_wins[pair] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < pair) begin
          pair_wins[pair] = pair_wins[pair] && pair_best[pair] > pair_best[other];
        end else if (other > pair) begin
          pair_wins[pair] = pair_wins[pair] && pair_best[pair] >= pair_best[other];
        end
      end
    end

    pair_index = {pair_wins[3] || pair_wins[2], pair_wins[3] || pair_wins[1]};
    peak_phase = {pair_index, pick_odd[pair_index]};
  end

  // Stage valids and the found-mark register
  logic       first_valid;
  logic       second_valid;
  logic       peak_valid;
  logic       peak_mark;
  logic [2:0] peak_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      peak_valid <= 1'b0;
      peak_mark <= 1'b0;
    end else if (scan_start || !scan_active) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      peak_valid <= 1'b0;
      peak_mark <= 1'b0;
    end else begin
      first_valid <= filt_valid;
      second_valid <= first_valid;
      peak_valid <= second_valid;
      peak_mark <= second_valid && (|above);
    end
  end

  always_ff @(posedge clk) begin
    peak_phase_q <= peak_phase;
  end

  // Window bounds
  logic [10:0] window_open;
  logic [10:0] window_close;

  always_ff @(posedge clk) begin
    window_open <= 11'(wedge_words) - 11'(window_words);
    window_close <= 11'(wedge_words) + 11'(window_words);
  end

  // Records left in the scan
  // The scan only ends once its last record is graded, several cycles after we make it, and a
  // window closing unmatched right behind it would add a record past the wedge count. So we stop
  // taking marks and closing windows as soon as the wedge count's records are made.
  logic [15:0] records_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_left <= '0;
    end else if (scan_start) begin
      records_left <= wedge_count;
    end else if (rec_valid && records_left != 16'd0) begin
      records_left <= records_left - 16'd1;
    end
  end

  // Window decision
  logic        searching;
  logic [10:0] words;
  logic        evaluate;
  logic        in_window;
  logic        accept;
  logic        close_unmatched;
  logic        closed;

  assign evaluate = peak_valid && scan_active && (records_left != 16'd0);
  assign in_window = words >= window_open && words <= window_close;
  assign accept = evaluate && peak_mark && (searching || in_window);
  assign close_unmatched = evaluate && !searching && !accept && words == window_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b1;
      words <= '0;
      mark <= 1'b0;
      closed <= 1'b0;
    end else if (scan_start) begin
      searching <= 1'b1;
      words <= '0;
      mark <= 1'b0;
      closed <= 1'b0;
    end else begin
      mark <= accept;
      closed <= close_unmatched;
      if (accept) begin
        searching <= 1'b0;
        words <= 11'd1;
      end else if (close_unmatched) begin
        words <= 11'(window_words) + 11'd1;
      end else if (evaluate && !searching) begin
        words <= words + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      mark_phase <= peak_phase_q;
    end
  end

  // Write inhibit and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_inhibit <= 1'b1;
    end else if (closed) begin
      wr_inhibit <= 1'b1;
    end else if (mark) begin
      wr_inhibit <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
    end else if (scan_start) begin
      lock <= 1'b0;
    end else if (mark) begin
      lock <= 1'b1;
    end
  end

  // Filtered words delayed to the decision
  logic [71:0] delay_data [3];
  logic [2:0]  delay_valid;

  always_ff @(posedge clk) begin
    delay_data[0] <= filt_data;
    delay_data[1] <= delay_data[0];
    delay_data[2] <= delay_data[1];
    align_data <= delay_data[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      align_valid <= 1'b0;
    end else if (scan_start || !scan_active) begin
      delay_valid <= '0;
      align_valid <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[1:0], filt_valid};
      align_valid <= delay_valid[2];
    end
  end

  // Gray field, realigned to the mark phase
  logic [62:0] field_previous;
  logic [71:0] field_word;
  logic        decoding;
  logic [2:0]  field_phase;
  logic [3:0]  field_count;

  assign field_word = realign(align_data, field_previous, field_phase);

  always_ff @(posedge clk) begin
    if (align_valid) begin
      field_previous <= align_data[71:9];
    end
    if (mark) begin
      field_phase <= mark_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      field_count <= '0;
    end else if (scan_start || !scan_active) begin
      decoding <= 1'b0;
      field_count <= '0;
    end else if (mark) begin
      decoding <= 1'b1;
      field_count <= '0;
    end else if (decoding && align_valid) begin
      field_count <= field_count + 4'd1;
      if (field_count == 4'd12) begin
        decoding <= 1'b0;
      end
    end
  end

  // Bit decision, a written 1 being +a +a -a -a
  logic signed [9:0] gray_lead [2];
  logic signed [9:0] gray_trail [2];
  logic        gray_step;
  logic        gray_last;
  logic [24:0] gray;
  logic        gray_done;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      gray_lead[half] <= pair_sum(field_word[36 * half +: 18]);
      gray_trail[half] <= pair_sum(field_word[36 * half + 18 +: 18]);
    end
    gray_last <= field_count == 4'd12;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_step <= 1'b0;
      gray_done <= 1'b0;
    end else if (scan_start || !scan_active) begin
      gray_step <= 1'b0;
      gray_done <= 1'b0;
    end else begin
      gray_step <= decoding && align_valid;
      gray_done <= gray_step && gray_last;
    end
  end

  // The last field word carries only bit 24, in its first four samples.
  always_ff @(posedge clk) begin
    if (gray_step) begin
      if (gray_last) begin
        gray <= {gray[23:0], gray_lead[0] > gray_trail[0]};
      end else begin
        gray <= {gray[22:0], gray_lead[0] > gray_trail[0], gray_lead[1] > gray_trail[1]};
      end
    end
  end

  // Records
  logic [15:0] track_binary;
  logic [8:0]  sector_binary;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      track_binary[bit_index] = ^(gray[24:9] >> bit_index);
    end
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      sector_binary[bit_index] = ^(gray[8:0] >> bit_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (scan_start || !scan_active) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= gray_done || closed;
    end
  end

  // A decoded field and a window close never meet, because with a wedge period of at least 40
  // words every window closes long after the Gray field.
  always_ff @(posedge clk) begin
    if (gray_done) begin
      rec_matched <= 1'b1;
      rec_track <= track_binary;
      rec_sector <= sector_binary;
    end else if (closed) begin
      rec_matched <= 1'b0;
      rec_sector <= rec_sector + 9'd1;
    end
  end

endmodule
