// Porrima-SVS servo-pattern integrity scanner

module porrima_svs #(
    parameter int SYNC_LEN = 26
) (
    input  logic        clk_a,
    input  logic        clk_b,
    input  logic        clk_fab,
    input  logic        clk_scan,
    input  logic        rst_core_n,
    input  logic        rst_fab_n,

    input  logic [47:0] smp_data,
    input  logic        smp_valid,
    output logic        wr_inhibit,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    input  logic        test_mode,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

    // Clocks and resets
    logic clk_core;
    logic clk_fab_int;
    logic core_rst_n;
    logic fab_rst_n;
    logic sel_b;
    logic on_a;
    logic on_b;

    svs_clock_mux u_clock_mux (
        .clk_a       (clk_a),
        .clk_b       (clk_b),
        .clk_scan    (clk_scan),
        .clk_fab     (clk_fab),
        .test_mode   (test_mode),
        .rst_n       (rst_core_n),
        .sel_b       (sel_b),
        .clk_core    (clk_core),
        .clk_fab_int (clk_fab_int),
        .on_a        (on_a),
        .on_b        (on_b)
    );

    svs_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    svs_reset_sync u_fab_reset (
        .clk       (clk_fab_int),
        .rst_in_n  (rst_fab_n),
        .test_mode (test_mode),
        .rst_n     (fab_rst_n)
    );

    // Scan control and registers
    logic        scan_start;
    logic        scan_active;
    logic [5:0]  offset;
    logic [15:0] corr_threshold;
    logic [9:0]  wedge_words;
    logic [2:0]  window_words;
    logic [15:0] wedge_count;
    logic [15:0] map_base;
    logic [3:0]  zone_shift;
    logic [6:0]  reassign_len;
    logic        lock;
    logic        sync_wr_inhibit;

    // Sample path
    logic [71:0] filt_data;
    logic        filt_valid;
    logic [71:0] align_data;
    logic        align_valid;
    logic        mark;
    logic [2:0]  mark_phase;
    logic        rec_valid;
    logic        rec_matched;
    logic [15:0] rec_track;
    logic [8:0]  rec_sector;
    logic        wedge_valid;
    logic        wedge_matched;
    logic [15:0] wedge_track;
    logic [8:0]  wedge_sector;
    logic [31:0] wedge_amp;
    logic [47:0] pattern;

    svs_front u_front (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .scan_start (scan_start),
        .offset     (offset),
        .filt_data  (filt_data),
        .filt_valid (filt_valid)
    );

    svs_sync #(
        .SYNC_LEN (SYNC_LEN)
    ) u_sync (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .filt_data      (filt_data),
        .filt_valid     (filt_valid),
        .scan_start     (scan_start),
        .scan_active    (scan_active),
        .pattern        (pattern),
        .corr_threshold (corr_threshold),
        .wedge_words    (wedge_words),
        .window_words   (window_words),
        .wedge_count    (wedge_count),
        .align_data     (align_data),
        .align_valid    (align_valid),
        .mark           (mark),
        .mark_phase     (mark_phase),
        .rec_valid      (rec_valid),
        .rec_matched    (rec_matched),
        .rec_track      (rec_track),
        .rec_sector     (rec_sector),
        .lock           (lock),
        .wr_inhibit     (sync_wr_inhibit)
    );

    // The write channel must stay off in test mode, so the register output
    // passes one OR gate on its way to the port.
    assign wr_inhibit = sync_wr_inhibit | test_mode;

    svs_burst u_burst (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_start    (scan_start),
        .scan_active   (scan_active),
        .align_data    (align_data),
        .align_valid   (align_valid),
        .mark          (mark),
        .mark_phase    (mark_phase),
        .rec_valid     (rec_valid),
        .rec_matched   (rec_matched),
        .rec_track     (rec_track),
        .rec_sector    (rec_sector),
        .wedge_valid   (wedge_valid),
        .wedge_matched (wedge_matched),
        .wedge_track   (wedge_track),
        .wedge_sector  (wedge_sector),
        .wedge_amp     (wedge_amp)
    );

    // Classifier, map and rewrite lists
    logic        cls_valid;
    logic [5:0]  cls_track_index;
    logic [8:0]  cls_sector;
    logic [1:0]  cls_grade;
    logic        rw_valid;
    logic [15:0] rw_track;
    logic [8:0]  rw_sector;
    logic [1:0]  rw_grade;
    logic        graded;
    logic        outside;
    logic        unmatched;
    logic        table_write;
    logic [7:0]  table_address;
    logic [31:0] table_data;
    logic        pattern_load;
    logic        pattern_ready;
    logic        hist_valid;
    logic        hist_ready;
    logic [7:0]  hist_address;
    logic [31:0] hist_data;
    logic        hist_data_valid;
    logic        hist_clear_start;
    logic        hist_clear_busy;

    svs_grade u_grade (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .wedge_valid      (wedge_valid),
        .wedge_matched    (wedge_matched),
        .wedge_track      (wedge_track),
        .wedge_sector     (wedge_sector),
        .wedge_amp        (wedge_amp),
        .map_base         (map_base),
        .zone_shift       (zone_shift),
        .cls_valid        (cls_valid),
        .cls_track_index  (cls_track_index),
        .cls_sector       (cls_sector),
        .cls_grade        (cls_grade),
        .rw_valid         (rw_valid),
        .rw_track         (rw_track),
        .rw_sector        (rw_sector),
        .rw_grade         (rw_grade),
        .graded           (graded),
        .outside          (outside),
        .unmatched        (unmatched),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_data       (table_data),
        .pattern_load     (pattern_load),
        .pattern_ready    (pattern_ready),
        .pattern          (pattern),
        .hist_valid       (hist_valid),
        .hist_ready       (hist_ready),
        .hist_address     (hist_address),
        .hist_data        (hist_data),
        .hist_data_valid  (hist_data_valid),
        .hist_clear_start (hist_clear_start),
        .hist_clear_busy  (hist_clear_busy)
    );

    logic        host_valid;
    logic        host_ready;
    logic [5:0]  host_track_index;
    logic [8:0]  host_sector;
    logic [1:0]  host_grade;
    logic        host_set;
    logic        dump_valid;
    logic        dump_ready;
    logic [10:0] dump_word;
    logic [31:0] dump_data;
    logic        dump_data_valid;
    logic        clear_start;
    logic        clear_busy;
    logic        taken;

    svs_map u_map (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cls_valid        (cls_valid),
        .cls_track_index  (cls_track_index),
        .cls_sector       (cls_sector),
        .cls_grade        (cls_grade),
        .host_valid       (host_valid),
        .host_ready       (host_ready),
        .host_track_index (host_track_index),
        .host_sector      (host_sector),
        .host_grade       (host_grade),
        .host_set         (host_set),
        .dump_valid       (dump_valid),
        .dump_ready       (dump_ready),
        .dump_word        (dump_word),
        .dump_data        (dump_data),
        .dump_data_valid  (dump_data_valid),
        .clear_start      (clear_start),
        .clear_busy       (clear_busy),
        .taken            (taken)
    );

    logic        scan_end;
    logic        rw_dropped;
    logic        rewrite_idle;
    logic        core_alive;
    logic        fab_alive;
    logic        fab_up;
    logic        list_lost;
    logic [1:0]  hand_toggle;
    logic [1:0]  return_toggle;
    logic [9:0]  list_count0;
    logic [9:0]  list_count1;
    logic [1:0]  list_read;
    logic [8:0]  list_address;
    logic [31:0] list_data0;
    logic [31:0] list_data1;

    svs_rewrite u_rewrite (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .clk_fab       (clk_fab_int),
        .rw_valid      (rw_valid),
        .rw_track      (rw_track),
        .rw_sector     (rw_sector),
        .rw_grade      (rw_grade),
        .scan_end      (scan_end),
        .reassign_len  (reassign_len),
        .rw_dropped    (rw_dropped),
        .idle          (rewrite_idle),
        .core_alive    (core_alive),
        .fab_up        (fab_up),
        .list_lost     (list_lost),
        .hand_toggle   (hand_toggle),
        .return_toggle (return_toggle),
        .list_count0   (list_count0),
        .list_count1   (list_count1),
        .list_read     (list_read),
        .list_address  (list_address),
        .list_data0    (list_data0),
        .list_data1    (list_data1)
    );

    // Crossing FIFOs
    logic        command_push;
    logic        command_room;
    logic [32:0] command_in;
    logic        command_fab_clear;
    logic        command_valid;
    logic        command_ready;
    logic [32:0] command_data;
    logic        command_core_clear;
    logic        response_valid;
    logic        response_ready;
    logic [32:0] response_data;
    logic [4:0]  response_free;
    logic        response_core_clear;
    logic        response_out_valid;
    logic        response_out_ready;
    logic [32:0] response_out;
    logic        response_fab_clear;

    svs_async_fifo u_command_fifo (
        .wr_clk   (clk_fab_int),
        .wr_rst_n (fab_rst_n),
        .wr_clear (command_fab_clear),
        .scan_en  (scan_en),
        .wr_valid (command_push),
        .wr_ready (command_room),
        .wr_data  (command_in),
        .wr_free  (),
        .rd_clk   (clk_core),
        .rd_rst_n (core_rst_n),
        .rd_clear (command_core_clear),
        .rd_valid (command_valid),
        .rd_ready (command_ready),
        .rd_data  (command_data)
    );

    svs_async_fifo u_response_fifo (
        .wr_clk   (clk_core),
        .wr_rst_n (core_rst_n),
        .wr_clear (response_core_clear),
        .scan_en  (scan_en),
        .wr_valid (response_valid),
        .wr_ready (response_ready),
        .wr_data  (response_data),
        .wr_free  (response_free),
        .rd_clk   (clk_fab_int),
        .rd_rst_n (fab_rst_n),
        .rd_clear (response_fab_clear),
        .rd_valid (response_out_valid),
        .rd_ready (response_out_ready),
        .rd_data  (response_out)
    );

    // Command engine and host interface
    svs_cmd #(
        .SYNC_LEN (SYNC_LEN)
    ) u_cmd (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .command_valid    (command_valid),
        .command_ready    (command_ready),
        .command_data     (command_data),
        .command_clear    (command_core_clear),
        .response_valid   (response_valid),
        .response_ready   (response_ready),
        .response_data    (response_data),
        .response_free    (response_free),
        .response_clear   (response_core_clear),
        .core_alive       (core_alive),
        .fab_alive        (fab_alive),
        .fab_up           (fab_up),
        .sel_b            (sel_b),
        .on_a             (on_a),
        .on_b             (on_b),
        .scan_start       (scan_start),
        .scan_active      (scan_active),
        .offset           (offset),
        .corr_threshold   (corr_threshold),
        .wedge_words      (wedge_words),
        .window_words     (window_words),
        .wedge_count      (wedge_count),
        .lock             (lock),
        .wr_inhibit       (sync_wr_inhibit),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_data       (table_data),
        .pattern_load     (pattern_load),
        .pattern_ready    (pattern_ready),
        .hist_valid       (hist_valid),
        .hist_ready       (hist_ready),
        .hist_address     (hist_address),
        .hist_data        (hist_data),
        .hist_data_valid  (hist_data_valid),
        .hist_clear_start (hist_clear_start),
        .hist_clear_busy  (hist_clear_busy),
        .map_base         (map_base),
        .zone_shift       (zone_shift),
        .graded           (graded),
        .outside          (outside),
        .unmatched        (unmatched),
        .host_valid       (host_valid),
        .host_ready       (host_ready),
        .host_track_index (host_track_index),
        .host_sector      (host_sector),
        .host_grade       (host_grade),
        .host_set         (host_set),
        .dump_valid       (dump_valid),
        .dump_ready       (dump_ready),
        .dump_word        (dump_word),
        .dump_data        (dump_data),
        .dump_data_valid  (dump_data_valid),
        .clear_start      (clear_start),
        .clear_busy       (clear_busy),
        .taken            (taken),
        .scan_end         (scan_end),
        .reassign_len     (reassign_len),
        .rw_dropped       (rw_dropped),
        .list_lost        (list_lost),
        .idle             (rewrite_idle)
    );

    svs_host u_host (
        .clk            (clk_fab_int),
        .rst_n          (fab_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .command_valid  (command_push),
        .command_ready  (command_room),
        .command_data   (command_in),
        .command_clear  (command_fab_clear),
        .response_valid (response_out_valid),
        .response_ready (response_out_ready),
        .response_data  (response_out),
        .response_clear (response_fab_clear),
        .fab_alive      (fab_alive),
        .core_alive     (core_alive),
        .hand_toggle    (hand_toggle),
        .return_toggle  (return_toggle),
        .list_count0    (list_count0),
        .list_count1    (list_count1),
        .list_read      (list_read),
        .list_address   (list_address),
        .list_data0     (list_data0),
        .list_data1     (list_data1)
    );

    // The flow stitches the chains and drives these ports.
    assign scan_out = 8'd0;

endmodule
