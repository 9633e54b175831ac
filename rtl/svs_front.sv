// Sample input register, offset removal and three-tap matched filter.
module svs_front (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] smp_data,
  input  logic        smp_valid,

  input  logic        scan_start,
  input  logic [5:0]  offset,

  output logic [71:0] filt_data,
  output logic        filt_valid
);

  // Port register
  logic [47:0] sample_data;
  logic        sample_valid;

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Offset removal
  logic [55:0] centred;
  logic        centred_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      centred[7 * lane +: 7] <= 7'(signed'(sample_data[6 * lane +: 6])) - 7'(signed'(offset));
    end
  end

  // At scan_start we drop the two older words in the pipeline and keep the port word of that
  // cycle as the first sample word of the scan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centred_valid <= 1'b0;
    end else if (scan_start) begin
      centred_valid <= 1'b0;
    end else begin
      centred_valid <= sample_valid;
    end
  end

  // Matched filter
  logic [13:0] tail;
  logic [69:0] taps;

  assign taps = {centred, tail};

  always_ff @(posedge clk) begin
    if (scan_start) begin
      tail <= '0;
    end else if (centred_valid) begin
      tail <= centred[55:42];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      filt_data[9 * lane +: 9] <= 9'(signed'(taps[7 * lane +: 7]))
                                + 9'(signed'({taps[7 * lane + 7 +: 7], 1'b0}))
                                + 9'(signed'(taps[7 * lane + 14 +: 7]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_valid <= 1'b0;
    end else if (scan_start) begin
      filt_valid <= 1'b0;
    end else begin
      filt_valid <= centred_valid;
    end
  end

endmodule
