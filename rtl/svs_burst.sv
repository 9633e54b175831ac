// After each mark we realign the stream to the field samples and add every burst word into
// the in-phase and quadrature sums of bursts A to D. Two CORDIC engines, one vectoring step a
// cycle, take turns on the bursts, since a burst ends every fourth word and a magnitude takes
// eight cycles. The record leaves with the magnitude of burst D, and an unmatched record from
// the correlator passes straight through with zero amplitudes.
module svs_burst (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_start,
  input  logic        scan_active,

  input  logic [71:0] align_data,
  input  logic        align_valid,
  input  logic        mark,
  input  logic [2:0]  mark_phase,

  input  logic        rec_valid,
  input  logic        rec_matched,
  input  logic [15:0] rec_track,
  input  logic [8:0]  rec_sector,

  output logic        wedge_valid,
  output logic        wedge_matched,
  output logic [15:0] wedge_track,
  output logic [8:0]  wedge_sector,
  output logic [31:0] wedge_amp
);

  localparam int FIRST_BURST_WORD = 13;
  localparam int LAST_BURST_WORD = 28;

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

  function automatic logic signed [9:0] difference(logic [8:0] leading, logic [8:0] trailing);
    return 10'(signed'(leading)) - 10'(signed'(trailing));
  endfunction

  // Field words after the mark
  logic [62:0] previous;
  logic [2:0]  phase;
  logic        collecting;
  logic [4:0]  field_count;
  logic [71:0] field_word;
  logic        in_burst;
  logic [3:0]  burst_offset;

  assign field_word = realign(align_data, previous, phase);
  assign burst_offset = 4'(field_count - 5'(FIRST_BURST_WORD));
  assign in_burst = field_count >= 5'(FIRST_BURST_WORD);

  always_ff @(posedge clk) begin
    if (align_valid) begin
      previous <= align_data[71:9];
    end
    if (mark) begin
      phase <= mark_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      field_count <= '0;
    end else if (scan_start || !scan_active) begin
      collecting <= 1'b0;
      field_count <= '0;
    end else if (mark) begin
      collecting <= 1'b1;
      field_count <= '0;
    end else if (collecting && align_valid) begin
      field_count <= field_count + 5'd1;
      if (field_count == 5'(LAST_BURST_WORD)) begin
        collecting <= 1'b0;
      end
    end
  end

  // Sample differences of one word
  logic signed [9:0] in_phase [2];
  logic signed [9:0] quadrature [2];
  logic       word_valid;
  logic       word_first;
  logic       word_last;
  logic [1:0] word_burst;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      in_phase[half] <= difference(field_word[36 * half +: 9], field_word[36 * half + 18 +: 9]);
      quadrature[half] <= difference(field_word[36 * half + 9 +: 9],
                                     field_word[36 * half + 27 +: 9]);
    end
    word_first <= burst_offset[1:0] == 2'd0;
    word_last <= burst_offset[1:0] == 2'd3;
    word_burst <= burst_offset[3:2];
  end

  // Burst sums
  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;
  logic       sum_done;
  logic [1:0] sum_burst;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      sum_i <= (word_first ? 13'sd0 : sum_i) + 13'(in_phase[0]) + 13'(in_phase[1]);
      sum_q <= (word_first ? 13'sd0 : sum_q) + 13'(quadrature[0]) + 13'(quadrature[1]);
      sum_burst <= word_burst;
    end
  end

  // Word and sum control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      sum_done <= 1'b0;
    end else if (scan_start || !scan_active) begin
      word_valid <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      word_valid <= collecting && align_valid && in_burst;
      sum_done <= word_valid && word_last;
    end
  end

  // CORDIC engines, even bursts on engine 0 and odd bursts on engine 1
  logic [1:0] result;
  logic [1:0] result_late;
  logic [7:0] amplitude [2];

  for (genvar engine = 0; engine < 2; engine++) begin : cordic
    logic signed [14:0] x;
    logic signed [14:0] y;
    logic signed [14:0] x_shifted;
    logic signed [14:0] y_shifted;
    logic signed [14:0] x_next;
    logic signed [14:0] y_next;
    logic       load;
    logic       busy;
    logic [2:0] step;
    logic       late;

    assign load = sum_done && sum_burst[0] == engine[0];
    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    always_comb begin
      if (!y[14]) begin
        x_next = x + y_shifted;
        y_next = y - x_shifted;
      end else begin
        x_next = x - y_shifted;
        y_next = y + x_shifted;
      end
    end

    // The same engine gets a new burst at most every eighth cycle, so a load can only meet
    // the last step, whose result goes to the record and not back into x and y.
    always_ff @(posedge clk) begin
      if (load) begin
        x <= sum_i[12] ? 15'(-sum_i) : 15'(sum_i);
        y <= sum_i[12] ? 15'(-sum_q) : 15'(sum_q);
        late <= sum_burst[1];
      end else if (busy) begin
        x <= x_next;
        y <= y_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        step <= '0;
      end else if (scan_start || !scan_active) begin
        busy <= 1'b0;
        step <= '0;
      end else if (load) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          busy <= 1'b0;
        end
      end
    end

    assign result[engine] = busy && step == 3'd7;
    assign result_late[engine] = late;
    assign amplitude[engine] = |x_next[14:12] ? 8'd255 : x_next[11:4];
  end

  // Wedge record
  logic record_done;

  assign record_done = result[1] && result_late[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_valid <= 1'b0;
    end else if (scan_start || !scan_active) begin
      wedge_valid <= 1'b0;
    end else begin
      wedge_valid <= record_done || (rec_valid && !rec_matched);
    end
  end

  // The record fields are filled in place while the bursts are measured. An unmatched record
  // never meets a wedge in progress, because its window closes at least 41 words after the
  // mark, long after burst D.
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      wedge_track <= rec_track;
      wedge_sector <= rec_sector;
    end
    if (rec_valid && !rec_matched) begin
      wedge_matched <= 1'b0;
      wedge_amp <= '0;
    end else begin
      // Every slice offset is a constant. With result_late in the offset, Yosys reads the
      // write as a shift by a negative amount, and Verilator simulates that netlist wrongly.
      for (int engine = 0; engine < 2; engine++) begin
        if (result[engine]) begin
          wedge_matched <= 1'b1;
          if (result_late[engine]) begin
            wedge_amp[8 * engine + 16 +: 8] <= amplitude[engine];
          end else begin
            wedge_amp[8 * engine +: 8] <= amplitude[engine];
          end
        end
      end
    end
  end

endmodule
