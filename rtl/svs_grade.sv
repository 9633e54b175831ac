// Each wedge record looks up its zone's thresholds word on port 1 of the
// thresholds macro and is graded when the word comes back two cycles later. The
// grade goes to the map (inside the window) and to the rewrite scheduler. A
// matched record also bumps a histogram counter through a read-increment-write
// pipeline on the histogram macro, which forwards like the map pipeline and also
// carries the host's dump reads and the clear sweep.

module svs_grade (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        wedge_valid,
    input  logic        wedge_matched,
    input  logic [15:0] wedge_track,
    input  logic [8:0]  wedge_sector,
    input  logic [31:0] wedge_amp,

    input  logic [15:0] map_base,
    input  logic [3:0]  zone_shift,

    output logic        cls_valid,
    output logic [5:0]  cls_track_index,
    output logic [8:0]  cls_sector,
    output logic [1:0]  cls_grade,

    output logic        rw_valid,
    output logic [15:0] rw_track,
    output logic [8:0]  rw_sector,
    output logic [1:0]  rw_grade,

    output logic        graded,
    output logic        outside,
    output logic        unmatched,

    input  logic        table_write,
    input  logic [7:0]  table_address,
    input  logic [31:0] table_data,

    input  logic        pattern_load,
    output logic        pattern_ready,
    output logic [47:0] pattern,

    input  logic        hist_valid,
    output logic        hist_ready,
    input  logic [7:0]  hist_address,
    output logic [31:0] hist_data,
    output logic        hist_data_valid,

    input  logic        hist_clear_start,
    output logic        hist_clear_busy
);

    // Record fields
    logic [7:0]  amp_a;
    logic [7:0]  amp_b;
    logic [7:0]  amp_c;
    logic [7:0]  amp_d;
    logic [15:0] shifted_track;
    logic [3:0]  zone;
    logic [16:0] window_offset;
    logic        in_window;
    logic [3:0]  amp_bin;
    logic [7:0]  bin_address;

    assign amp_a = wedge_amp[7:0];
    assign amp_b = wedge_amp[15:8];
    assign amp_c = wedge_amp[23:16];
    assign amp_d = wedge_amp[31:24];

    assign shifted_track = wedge_track >> zone_shift;
    assign zone = (shifted_track[15:4] != 12'd0) ? 4'd15 : shifted_track[3:0];

    assign window_offset = {1'b0, wedge_track} - {1'b0, map_base};
    assign in_window = (window_offset[16:6] == 11'd0);

    // The sum of four amplitudes is at most 1020, so sum >> 6 never exceeds
    // bin 15 and needs no clamp.
    assign amp_bin = 4'(({2'b00, amp_a} + {2'b00, amp_b} + {2'b00, amp_c} + {2'b00, amp_d}) >> 6);
    assign bin_address = {zone, amp_bin};

    logic [7:0] min_ab;
    logic [7:0] min_cd;
    logic [7:0] diff_ab;
    logic [7:0] diff_cd;

    assign min_ab = (amp_a < amp_b) ? amp_a : amp_b;
    assign min_cd = (amp_c < amp_d) ? amp_c : amp_d;
    assign diff_ab = (amp_a < amp_b) ? (amp_b - amp_a) : (amp_a - amp_b);
    assign diff_cd = (amp_c < amp_d) ? (amp_d - amp_c) : (amp_c - amp_d);

    // Thresholds port 1 arbitration
    logic [1:0] load_step;
    logic       issue_low_word;
    logic       issue_high_word;
    logic       table_csb;
    logic [7:0] table_read_address;

    assign issue_low_word = load_step[0] && !wedge_valid;
    assign issue_high_word = load_step[1] && !wedge_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_step <= 2'b00;
        end else if (pattern_load) begin
            load_step <= 2'b01;
        end else if (issue_low_word) begin
            load_step <= 2'b10;
        end else if (issue_high_word) begin
            load_step <= 2'b00;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_csb <= 1'b1;
        end else begin
            table_csb <= !(wedge_valid || issue_low_word || issue_high_word);
        end
    end

    always_ff @(posedge clk) begin
        if (wedge_valid) begin
            table_read_address <= {4'd0, zone};
        end else begin
            table_read_address <= {7'd8, issue_high_word};
        end
    end

    // Record stage A: thresholds address at the pins
    logic        rec_a_valid;
    logic        rec_a_matched;
    logic        rec_a_in_window;
    logic [5:0]  rec_a_index;
    logic [15:0] rec_a_track;
    logic [8:0]  rec_a_sector;
    logic [7:0]  rec_a_min_ab;
    logic [7:0]  rec_a_min_cd;
    logic [7:0]  rec_a_diff_ab;
    logic [7:0]  rec_a_diff_cd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_a_valid <= 1'b0;
        end else begin
            rec_a_valid <= wedge_valid;
        end
    end

    always_ff @(posedge clk) begin
        rec_a_matched <= wedge_matched;
        rec_a_in_window <= in_window;
        rec_a_index <= window_offset[5:0];
        rec_a_track <= wedge_track;
        rec_a_sector <= wedge_sector;
        rec_a_min_ab <= min_ab;
        rec_a_min_cd <= min_cd;
        rec_a_diff_ab <= diff_ab;
        rec_a_diff_cd <= diff_cd;
    end

    // Record stage B: array read, amin and perr
    logic        rec_b_valid;
    logic        rec_b_matched;
    logic        rec_b_in_window;
    logic [5:0]  rec_b_index;
    logic [15:0] rec_b_track;
    logic [8:0]  rec_b_sector;
    logic [7:0]  rec_b_amin;
    logic [7:0]  rec_b_perr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_b_valid <= 1'b0;
        end else begin
            rec_b_valid <= rec_a_valid;
        end
    end

    always_ff @(posedge clk) begin
        rec_b_matched <= rec_a_matched;
        rec_b_in_window <= rec_a_in_window;
        rec_b_index <= rec_a_index;
        rec_b_track <= rec_a_track;
        rec_b_sector <= rec_a_sector;
        rec_b_amin <= (rec_a_min_ab < rec_a_min_cd) ? rec_a_min_ab : rec_a_min_cd;
        rec_b_perr <= (rec_a_diff_ab > rec_a_diff_cd) ? rec_a_diff_ab : rec_a_diff_cd;
    end

    // Record stage M: thresholds word valid, grade
    logic        rec_m_valid;
    logic        rec_m_matched;
    logic        rec_m_in_window;
    logic [5:0]  rec_m_index;
    logic [15:0] rec_m_track;
    logic [8:0]  rec_m_sector;
    logic [7:0]  rec_m_amin;
    logic [7:0]  rec_m_perr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_m_valid <= 1'b0;
        end else begin
            rec_m_valid <= rec_b_valid;
        end
    end

    always_ff @(posedge clk) begin
        rec_m_matched <= rec_b_matched;
        rec_m_in_window <= rec_b_in_window;
        rec_m_index <= rec_b_index;
        rec_m_track <= rec_b_track;
        rec_m_sector <= rec_b_sector;
        rec_m_amin <= rec_b_amin;
        rec_m_perr <= rec_b_perr;
    end

    logic [31:0] thresholds;
    logic        bad;
    logic        marginal;
    logic [1:0]  grade;

    // A wedge exactly at a limit takes the worse grade (release 1.2).
    assign bad = (rec_m_amin <= thresholds[7:0]) || (rec_m_perr >= thresholds[31:24]);
    assign marginal = (rec_m_amin <= thresholds[15:8]) || (rec_m_perr >= thresholds[23:16]);

    always_comb begin
        if (!rec_m_matched) begin
            grade = 2'd3;
        end else if (bad) begin
            grade = 2'd2;
        end else if (marginal) begin
            grade = 2'd1;
        end else begin
            grade = 2'd0;
        end
    end

    // Record outputs
    logic        out_valid;
    logic        out_in_window;
    logic        out_outside;
    logic        out_unmatched;
    logic [5:0]  out_index;
    logic [15:0] out_track;
    logic [8:0]  out_sector;
    logic [1:0]  out_grade;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_in_window <= 1'b0;
            out_outside <= 1'b0;
            out_unmatched <= 1'b0;
        end else begin
            out_valid <= rec_m_valid;
            out_in_window <= rec_m_valid && rec_m_in_window;
            out_outside <= rec_m_valid && !rec_m_in_window;
            out_unmatched <= rec_m_valid && !rec_m_matched;
        end
    end

    always_ff @(posedge clk) begin
        out_index <= rec_m_index;
        out_track <= rec_m_track;
        out_sector <= rec_m_sector;
        out_grade <= grade;
    end

    assign cls_valid = out_in_window;
    assign cls_track_index = out_index;
    assign cls_sector = out_sector;
    assign cls_grade = out_grade;
    assign rw_valid = out_valid;
    assign rw_track = out_track;
    assign rw_sector = out_sector;
    assign rw_grade = out_grade;
    assign graded = out_valid;
    assign outside = out_outside;
    assign unmatched = out_unmatched;

    // Pattern load, following the two reads down stages A, B and M
    logic [2:0] load_low_stage;
    logic [2:0] load_high_stage;
    logic       pattern_ready_q;
    logic [47:0] pattern_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_low_stage <= 3'b000;
            load_high_stage <= 3'b000;
            pattern_ready_q <= 1'b0;
        end else begin
            load_low_stage <= {load_low_stage[1:0], issue_low_word};
            load_high_stage <= {load_high_stage[1:0], issue_high_word};
            if (pattern_load) begin
                pattern_ready_q <= 1'b0;
            end else if (load_high_stage[2]) begin
                pattern_ready_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_q <= 48'd0;
        end else if (load_low_stage[2]) begin
            pattern_q[31:0] <= thresholds;
        end else if (load_high_stage[2]) begin
            pattern_q[47:32] <= thresholds[15:0];
        end
    end

    assign pattern = pattern_q;
    assign pattern_ready = pattern_ready_q;

    // Table writes
    logic        table_write_csb;
    logic [7:0]  table_write_address;
    logic [31:0] table_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write_csb <= 1'b1;
        end else begin
            table_write_csb <= !table_write;
        end
    end

    always_ff @(posedge clk) begin
        table_write_address <= table_address;
        table_write_data <= table_data;
    end

    svs_sram_256x32 u_thresholds (
        .clk0   (clk),
        .csb0   (table_write_csb),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (table_write_address),
        .din0   (table_write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (table_csb),
        .addr1  (table_read_address),
        .dout1  (thresholds)
    );

    // Histogram request arbitration
    logic       hist_clear_busy_q;
    logic [7:0] hist_clear_address;
    logic       count_request;
    logic       take_hist;
    logic       take_hist_clear;
    logic [7:0] hist_request_address;

    assign count_request = wedge_valid && wedge_matched;
    assign hist_ready = !count_request && !hist_clear_busy_q;
    assign take_hist = hist_valid && hist_ready;
    assign take_hist_clear = hist_clear_busy_q && !count_request;

    always_comb begin
        if (count_request) begin
            hist_request_address = bin_address;
        end else if (hist_clear_busy_q) begin
            hist_request_address = hist_clear_address;
        end else begin
            hist_request_address = hist_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_clear_busy_q <= 1'b1;
            hist_clear_address <= 8'd0;
        end else if (hist_clear_start) begin
            hist_clear_busy_q <= 1'b1;
            hist_clear_address <= 8'd0;
        end else if (take_hist_clear) begin
            hist_clear_address <= hist_clear_address + 8'd1;
            if (hist_clear_address == 8'd255) begin
                hist_clear_busy_q <= 1'b0;
            end
        end
    end

    assign hist_clear_busy = hist_clear_busy_q;

    // Histogram stage A: address at the port 1 pins
    logic       hist_a_csb;
    logic       hist_a_write;
    logic       hist_a_count;
    logic       hist_a_dump;
    logic [7:0] hist_a_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_a_csb <= 1'b1;
            hist_a_write <= 1'b0;
            hist_a_count <= 1'b0;
            hist_a_dump <= 1'b0;
        end else begin
            hist_a_csb <= !(count_request || take_hist);
            hist_a_write <= count_request || take_hist_clear;
            hist_a_count <= count_request;
            hist_a_dump <= take_hist;
        end
    end

    always_ff @(posedge clk) begin
        hist_a_address <= hist_request_address;
    end

    // Histogram stage B: array read, forwarding compares
    logic       hist_b_read;
    logic       hist_b_write;
    logic       hist_b_count;
    logic       hist_b_dump;
    logic [7:0] hist_b_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_b_read <= 1'b0;
            hist_b_write <= 1'b0;
            hist_b_count <= 1'b0;
            hist_b_dump <= 1'b0;
        end else begin
            hist_b_read <= !hist_a_csb;
            hist_b_write <= hist_a_write;
            hist_b_count <= hist_a_count;
            hist_b_dump <= hist_a_dump;
        end
    end

    always_ff @(posedge clk) begin
        hist_b_address <= hist_a_address;
    end

    logic       hist_m_write;
    logic [7:0] hist_m_address;
    logic       hist_w1_csb;
    logic [7:0] hist_w1_address;
    logic       hist_w2_write;
    logic [7:0] hist_w2_address;
    logic       hist_hit_m;
    logic       hist_hit_w1;
    logic       hist_hit_w2;

    assign hist_hit_m = hist_b_read && hist_m_write && (hist_m_address == hist_b_address);
    assign hist_hit_w1 = hist_b_read && !hist_w1_csb && (hist_w1_address == hist_b_address);
    assign hist_hit_w2 = hist_b_read && hist_w2_write && (hist_w2_address == hist_b_address);

    // Histogram stage M: source select and saturating increment
    logic hist_m_count;
    logic hist_m_dump;
    logic hist_m_from_w1;
    logic hist_m_from_w2;
    logic hist_m_from_w3;
    logic hist_m_from_array;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_m_write <= 1'b0;
            hist_m_count <= 1'b0;
            hist_m_dump <= 1'b0;
            hist_m_from_w1 <= 1'b0;
            hist_m_from_w2 <= 1'b0;
            hist_m_from_w3 <= 1'b0;
            hist_m_from_array <= 1'b0;
        end else begin
            hist_m_write <= hist_b_write;
            hist_m_count <= hist_b_count;
            hist_m_dump <= hist_b_dump;
            hist_m_from_w1 <= hist_hit_m;
            hist_m_from_w2 <= hist_hit_w1 && !hist_hit_m;
            hist_m_from_w3 <= hist_hit_w2 && !hist_hit_w1 && !hist_hit_m;
            hist_m_from_array <= hist_b_read && !hist_hit_m && !hist_hit_w1 && !hist_hit_w2;
        end
    end

    always_ff @(posedge clk) begin
        hist_m_address <= hist_b_address;
    end

    logic [31:0] counter_data;
    logic [31:0] hist_w1_data;
    logic [31:0] hist_w2_data;
    logic [31:0] hist_w3_data;
    logic [31:0] hist_source;
    logic [31:0] hist_merged;

    always_comb begin
        hist_source = ({32{hist_m_from_w1}} & hist_w1_data)
                    | ({32{hist_m_from_w2}} & hist_w2_data)
                    | ({32{hist_m_from_w3}} & hist_w3_data)
                    | ({32{hist_m_from_array}} & counter_data);
    end

    always_comb begin
        if (hist_m_count && (hist_source != 32'hffff_ffff)) begin
            hist_merged = hist_source + 32'd1;
        end else begin
            hist_merged = hist_source;
        end
    end

    // Histogram write stages
    logic hist_w1_dump;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_w1_csb <= 1'b1;
            hist_w1_dump <= 1'b0;
            hist_w2_write <= 1'b0;
        end else begin
            hist_w1_csb <= !hist_m_write;
            hist_w1_dump <= hist_m_dump;
            hist_w2_write <= !hist_w1_csb;
        end
    end

    always_ff @(posedge clk) begin
        hist_w1_address <= hist_m_address;
        hist_w1_data <= hist_merged;
        hist_w2_address <= hist_w1_address;
        hist_w2_data <= hist_w1_data;
        hist_w3_data <= hist_w2_data;
    end

    assign hist_data = hist_w1_data;
    assign hist_data_valid = hist_w1_dump;

    svs_sram_256x32 u_histogram (
        .clk0   (clk),
        .csb0   (hist_w1_csb),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (hist_w1_address),
        .din0   (hist_w1_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (hist_a_csb),
        .addr1  (hist_a_address),
        .dout1  (counter_data)
    );

endmodule
