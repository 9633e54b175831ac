// Reset synchronizer with test-mode bypass

module svs_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_n
);

    logic meta;
    logic sync;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            sync <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync <= meta;
        end
    end

    // The port drives the reset directly in test mode, so chain data that
    // passes these two flops during shift cannot reset the domain.
    assign rst_n = test_mode ? rst_in_n : sync;

endmodule
