// Glitch-free clock mux between clk_a and clk_b, with scan muxes. Each side
// enables its gate only after the other side's enable, seen through this
// side's synchronizer, has fallen, so the two gated clocks never overlap. The
// gates are latch-based, so an enable that falls asynchronously in reset still
// leaves whole pulses on clk_core.

module svs_clock_mux (
    input  logic clk_a,
    input  logic clk_b,
    input  logic clk_scan,
    input  logic clk_fab,
    input  logic test_mode,
    input  logic rst_n,
    input  logic sel_b,
    output logic clk_core,
    output logic clk_fab_int,
    output logic on_a,
    output logic on_b
);

    logic request_a;
    logic request_b;
    logic gated_a;
    logic gated_b;
    logic clk_functional;

    // Enable handshake
    assign request_a = ~sel_b & ~on_b;
    assign request_b = sel_b & ~on_a;

    svs_sync_cell #(
        .WIDTH (1)
    ) u_sync_a (
        .clk   (clk_a),
        .rst_n (rst_n),
        .d     (request_a),
        .q     (on_a)
    );

    svs_sync_cell #(
        .WIDTH (1)
    ) u_sync_b (
        .clk   (clk_b),
        .rst_n (rst_n),
        .d     (request_b),
        .q     (on_b)
    );

    // Gated clocks
    sky130_fd_sc_hd__sdlclkp_4 u_gate_a (
        .CLK  (clk_a),
        .GATE (on_a),
        .SCE  (1'b0),
        .GCLK (gated_a)
    );

    sky130_fd_sc_hd__sdlclkp_4 u_gate_b (
        .CLK  (clk_b),
        .GATE (on_b),
        .SCE  (1'b0),
        .GCLK (gated_b)
    );

    sky130_fd_sc_hd__or2_4 u_or (
        .A (gated_a),
        .B (gated_b),
        .X (clk_functional)
    );

    // Scan muxes
    sky130_fd_sc_hd__mux2_4 u_scan_mux (
        .A0 (clk_functional),
        .A1 (clk_scan),
        .S  (test_mode),
        .X  (clk_core)
    );

    sky130_fd_sc_hd__mux2_4 u_fab_mux (
        .A0 (clk_fab),
        .A1 (clk_scan),
        .S  (test_mode),
        .X  (clk_fab_int)
    );

endmodule
