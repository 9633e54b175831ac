// Crossing FIFO of 16 words with Gray pointers. Each pointer passes a
// two-stage synchronizer and one more register before the other side uses it,
// so the other side's alive flag, which has no extra register, always arrives
// first. Either end is cleared synchronously on its own clock while its clear
// input is high, and the storage is written through one clock gate per word.

module svs_async_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_clear,
    input  logic        scan_en,
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [32:0] wr_data,
    output logic [4:0]  wr_free,

    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [32:0] rd_data
);

    localparam int DEPTH = 16;

    function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // Write pointer
    logic [4:0] wr_binary;
    logic [4:0] wr_gray;
    logic [4:0] rd_binary;
    logic [4:0] rd_gray;
    logic [4:0] wr_binary_next;
    logic [4:0] rd_gray_meta;
    logic [4:0] rd_gray_at_wr;
    logic [4:0] rd_binary_at_wr;
    logic       full;
    logic       push;

    assign wr_binary_next = wr_binary + 5'd1;
    assign full = (wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});
    assign wr_ready = !full && !wr_clear;
    assign push = wr_valid && wr_ready;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (wr_clear) begin
            wr_binary <= '0;
            wr_gray <= '0;
        end else if (push) begin
            wr_binary <= wr_binary_next;
            wr_gray <= binary_to_gray(wr_binary_next);
        end
    end

    svs_sync_cell #(
        .WIDTH (5)
    ) u_rd_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_meta)
    );

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_at_wr <= '0;
        end else if (wr_clear) begin
            rd_gray_at_wr <= '0;
        end else begin
            rd_gray_at_wr <= rd_gray_meta;
        end
    end

    // Free words, as the writer last saw the reader
    assign rd_binary_at_wr = gray_to_binary(rd_gray_at_wr);
    assign wr_free = wr_clear ? 5'd0 : 5'(DEPTH) - (wr_binary - rd_binary_at_wr);

    // Storage
    logic [32:0] storage [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_write;
        logic        entry_clk;
        logic [32:0] word;

        assign entry_write = push && (wr_binary[3:0] == 4'(entry));

        svs_clock_gate u_gate (
            .clk     (wr_clk),
            .enable  (entry_write),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= wr_data;
        end

        assign storage[entry] = word;
    end

    // Read pointer
    logic [4:0] rd_binary_next;
    logic [4:0] wr_gray_meta;
    logic [4:0] wr_gray_at_rd;
    logic       pop;

    assign rd_binary_next = rd_binary + 5'd1;
    assign rd_valid = (rd_gray != wr_gray_at_rd) && !rd_clear;
    assign pop = rd_valid && rd_ready;
    assign rd_data = storage[rd_binary[3:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (rd_clear) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (pop) begin
            rd_binary <= rd_binary_next;
            rd_gray <= binary_to_gray(rd_binary_next);
        end
    end

    svs_sync_cell #(
        .WIDTH (5)
    ) u_wr_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_meta)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_at_rd <= '0;
        end else if (rd_clear) begin
            wr_gray_at_rd <= '0;
        end else begin
            wr_gray_at_rd <= wr_gray_meta;
        end
    end

endmodule
