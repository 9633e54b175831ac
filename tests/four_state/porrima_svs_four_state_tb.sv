// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module porrima_svs_four_state_tb;

  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_fab = 0;
  logic clk_scan = 0;
  logic rst_core_n = 1;
  logic rst_fab_n = 1;
  logic [47:0] smp_data = '0;
  logic smp_valid = 0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  logic m_axis_tready = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire wr_inhibit;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] scan_out;

  always #6.25 clk_a = !clk_a;
  always #7.8125 clk_b = !clk_b;
  always #10.0 clk_fab = !clk_fab;
  always #25.0 clk_scan = !clk_scan;

  porrima_svs dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_fab(clk_fab),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .wr_inhibit(wr_inhibit),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer unknown = 0;
  integer checked = 0;
  bit released = 0;

  // Each control output is sampled on every edge of every clock once both resets have ended.
  always @(posedge clk_a or posedge clk_b or posedge clk_fab or negedge clk_fab) begin
    if (released) begin
      checked = checked + 1;
      if ((^{wr_inhibit, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out}) === 1'bx) begin
        if (unknown < 10)
          $display("[%0t] unknown control output: wr_inhibit %b s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                   $time, wr_inhibit, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
        unknown = unknown + 1;
      end
    end
  end

  // The broken variant leaves rst_core_n unknown, and the check must then fail.
  initial begin
    #1;
`ifdef BROKEN_RESET
    rst_core_n = 1'bx;
`else
    rst_core_n = 0;
`endif
    rst_fab_n = 0;
    #400;
`ifndef BROKEN_RESET
    rst_core_n = 1;
`endif
    rst_fab_n = 1;
    released = 1;
    repeat (500) @(posedge clk_fab);
    $display("%0d samples of the control outputs, %0d unknown", checked, unknown);
    if (checked == 0 || unknown != 0) $display("FOUR-STATE FAIL");
    else $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
