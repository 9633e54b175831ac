// Random shift through the eight scan chains of a stitched porrima_svs netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam int PERIOD = 50;

    logic        clk_scan = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    wire         wr_inhibit;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;

    porrima_svs dut (
        .clk_a         (1'b0),
        .clk_b         (1'b0),
        .clk_fab       (1'b0),
        .clk_scan      (clk_scan),
        .rst_core_n    (1'b1),
        .rst_fab_n     (1'b1),
        .smp_data      (48'd0),
        .smp_valid     (1'b0),
        .wr_inhibit    (wr_inhibit),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (m_axis_tlast),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PERIOD / 2) clk_scan = ~clk_scan;

    int length [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic [MAX_CYCLES-1:0] pattern [CHAINS];
    int first_seed;
    int seed;
    int cycles;
    int longest;
    int failed;

    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        first_seed = seed;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string option;
            int value;
            option = $sformatf("length%0d=%%d", chain);
            value = 0;
            void'($value$plusargs(option, value));
            length[chain] = value;
            if (value < 1) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
                $fatal(1);
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end

        // Fill every chain with random bits, then push them out with more
        cycles = 2 * longest + 16;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d cycles exceed the pattern store", cycles);
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < cycles; cycle++) begin
                pattern[chain][cycle] = $random(seed);
            end
        end

        // scan_in moves 5 ns after the falling edge, scan_out is read 5 ns before the rising one
        #5;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #15;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
                        if (mismatches[chain] < 4) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], pattern[chain][cycle - length[chain]]);
                        end
                        mismatches[chain]++;
                    end
                end
            end
            #(PERIOD - 15);
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
                     chain, length[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0) begin
                failed = 1;
            end
        end
        if (failed) begin
            $display("SCAN SHIFT FAIL");
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d cycles, seed %0d", cycles, first_seed);
        $finish;
    end

endmodule
