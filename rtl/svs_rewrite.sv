// Graded wedge records are collected into runs of bad wedges (grade 2 or 3, one
// track, consecutive sectors), and each closed run is written as one entry into
// the list being filled. A full list, or any list with entries at the end of a
// scan, is handed to the host side by flipping its hand toggle and comes back
// when the host flips the matching return toggle. With both lists out, new
// entries are dropped.

module svs_rewrite (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clk_fab,

    input  logic        rw_valid,
    input  logic [15:0] rw_track,
    input  logic [8:0]  rw_sector,
    input  logic [1:0]  rw_grade,

    input  logic        scan_end,
    input  logic [6:0]  reassign_len,
    output logic        rw_dropped,
    output logic        idle,

    input  logic        core_alive,
    input  logic        fab_up,
    output logic        list_lost,

    output logic [1:0]  hand_toggle,
    input  logic [1:0]  return_toggle,
    output logic [9:0]  list_count0,
    output logic [9:0]  list_count1,

    input  logic [1:0]  list_read,
    input  logic [8:0]  list_address,
    output logic [31:0] list_data0,
    output logic [31:0] list_data1
);

    // Run tracking
    logic        run_open;
    logic [15:0] run_track;
    logic [8:0]  run_first;
    logic [8:0]  run_last;
    logic [5:0]  run_length;
    logic        end_pending;
    logic        hand_pending;
    logic        bad;
    logic        continues;
    logic        flush;

    assign bad = (rw_grade >= 2'd2);
    assign continues = run_open && bad && (rw_track == run_track) && (rw_sector == run_last + 9'd1);
    assign flush = end_pending && !rw_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open <= 1'b0;
        end else if (rw_valid) begin
            if (continues) begin
                run_open <= (run_length != 6'd62);
            end else begin
                run_open <= bad;
            end
        end else if (flush) begin
            run_open <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rw_valid) begin
            if (continues) begin
                run_length <= run_length + 6'd1;
                run_last <= rw_sector;
            end else begin
                run_track <= rw_track;
                run_first <= rw_sector;
                run_last <= rw_sector;
                run_length <= 6'd0;
            end
        end
    end

    // Scan end flushes the open run, then hands over the list a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_pending <= 1'b0;
            hand_pending <= 1'b0;
        end else begin
            if (scan_end) begin
                end_pending <= 1'b1;
            end else if (flush) begin
                end_pending <= 1'b0;
            end
            hand_pending <= flush;
        end
    end

    assign idle = !run_open && !end_pending && !hand_pending;

    // Entry of the run that closes this cycle
    logic        emit;
    logic [5:0]  emit_length;
    logic [31:0] entry;

    assign emit = run_open && ((rw_valid && (!continues || run_length == 6'd62)) || flush);
    assign emit_length = (rw_valid && continues) ? (run_length + 6'd1) : run_length;
    assign entry = {({1'b0, emit_length} >= reassign_len), emit_length, run_track, run_first};

    // Return toggles: two synchronizer stages and one more register
    logic [1:0] return_synced;
    logic [1:0] return_seen;
    logic [1:0] hand_toggle_q;
    logic       crossing_clear;
    logic [1:0] returning;
    logic [1:0] list_free;

    svs_sync_cell #(.WIDTH(2)) u_return_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (return_toggle),
        .q     (return_synced)
    );

    assign crossing_clear = !core_alive || !fab_up;
    assign returning = return_synced ^ return_seen;
    assign list_free = (crossing_clear) ? 2'b00 : ~(hand_toggle_q ^ return_seen);

    // List selection and hand-over
    logic       fill_list;
    logic [9:0] count [2];
    logic       fill_full;
    logic       handing;
    logic       fill_ok;
    logic       other_ok;
    logic       write_list;
    logic       write_ok;

    assign fill_full = (count[fill_list] == 10'd512);
    assign handing = list_free[fill_list] && (fill_full || (hand_pending && count[fill_list] != 10'd0));
    assign fill_ok = list_free[fill_list] && !handing;
    assign other_ok = list_free[!fill_list];
    assign write_list = fill_ok ? fill_list : !fill_list;
    assign write_ok = emit && (fill_ok || other_ok);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hand_toggle_q <= 2'b00;
            return_seen <= 2'b00;
            fill_list <= 1'b0;
        end else if (crossing_clear) begin
            hand_toggle_q <= 2'b00;
            return_seen <= 2'b00;
            fill_list <= 1'b0;
        end else begin
            return_seen <= return_synced;
            if (handing) begin
                hand_toggle_q[fill_list] <= !hand_toggle_q[fill_list];
                fill_list <= !fill_list;
            end else if (write_ok) begin
                fill_list <= write_list;
            end
        end
    end

    assign hand_toggle = hand_toggle_q;

    // Entry counts
    // A crossing clear drops one list a cycle, so that each lost list gives its
    // own list_lost pulse. The counts are held while a list is out.
    logic lost_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count[0] <= 10'd0;
            count[1] <= 10'd0;
            lost_q <= 1'b0;
        end else if (crossing_clear) begin
            lost_q <= (count[0] != 10'd0) || (count[1] != 10'd0);
            if (count[0] != 10'd0) begin
                count[0] <= 10'd0;
            end else begin
                count[1] <= 10'd0;
            end
        end else begin
            lost_q <= 1'b0;
            for (int i = 0; i < 2; i++) begin
                if (returning[i]) begin
                    count[i] <= 10'd0;
                end else if (write_ok && write_list == i[0]) begin
                    count[i] <= count[i] + 10'd1;
                end
            end
        end
    end

    assign list_count0 = count[0];
    assign list_count1 = count[1];
    assign list_lost = lost_q;

    // List writes
    logic [1:0]  write_csb;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        dropped_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_csb <= 2'b11;
            dropped_q <= 1'b0;
        end else begin
            write_csb[0] <= !(write_ok && !write_list);
            write_csb[1] <= !(write_ok && write_list);
            dropped_q <= emit && !write_ok;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= count[write_list][8:0];
        write_data <= entry;
    end

    assign rw_dropped = dropped_q;

    svs_sram_512x32 u_list0 (
        .clk0   (clk),
        .csb0   (write_csb[0]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk_fab),
        .csb1   (!list_read[0]),
        .addr1  (list_address),
        .dout1  (list_data0)
    );

    svs_sram_512x32 u_list1 (
        .clk0   (clk),
        .csb0   (write_csb[1]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk_fab),
        .csb1   (!list_read[1]),
        .addr1  (list_address),
        .dout1  (list_data1)
    );

endmodule
