// Command engine on the core clock. It reads host packets from the command
// FIFO through one head register, in stream order, and acts on each when its
// wait rule allows. A waiting header stays in the head register, so every
// later command waits behind it in the FIFO.
// It owns the registers, the format register, scan control and status, feeds
// MAP_UPDATE halves to the map at one a cycle, and builds the response packets,
// issuing each dump read only against a word of the response FIFO kept free
// for it.

module svs_cmd #(
    parameter int SYNC_LEN = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        command_valid,
    output logic        command_ready,
    input  logic [32:0] command_data,
    output logic        command_clear,

    output logic        response_valid,
    input  logic        response_ready,
    output logic [32:0] response_data,
    input  logic [4:0]  response_free,
    output logic        response_clear,

    output logic        core_alive,
    input  logic        fab_alive,
    output logic        fab_up,

    output logic        sel_b,
    input  logic        on_a,
    input  logic        on_b,

    output logic        scan_start,
    output logic        scan_active,
    output logic [5:0]  offset,
    output logic [15:0] corr_threshold,
    output logic [9:0]  wedge_words,
    output logic [2:0]  window_words,
    output logic [15:0] wedge_count,
    input  logic        lock,
    input  logic        wr_inhibit,

    output logic        table_write,
    output logic [7:0]  table_address,
    output logic [31:0] table_data,
    output logic        pattern_load,
    input  logic        pattern_ready,
    output logic        hist_valid,
    input  logic        hist_ready,
    output logic [7:0]  hist_address,
    input  logic [31:0] hist_data,
    input  logic        hist_data_valid,
    output logic        hist_clear_start,
    input  logic        hist_clear_busy,
    output logic [15:0] map_base,
    output logic [3:0]  zone_shift,
    input  logic        graded,
    input  logic        outside,
    input  logic        unmatched,

    output logic        host_valid,
    input  logic        host_ready,
    output logic [5:0]  host_track_index,
    output logic [8:0]  host_sector,
    output logic [1:0]  host_grade,
    output logic        host_set,
    output logic        dump_valid,
    input  logic        dump_ready,
    output logic [10:0] dump_word,
    input  logic [31:0] dump_data,
    input  logic        dump_data_valid,
    output logic        clear_start,
    input  logic        clear_busy,
    input  logic        taken,

    output logic        scan_end,
    output logic [6:0]  reassign_len,
    input  logic        rw_dropped,
    input  logic        list_lost,
    input  logic        idle
);

    localparam logic [7:0] OP_REG_WRITE = 8'h01;
    localparam logic [7:0] OP_TABLE_WRITE = 8'h02;
    localparam logic [7:0] OP_FORMAT = 8'h03;
    localparam logic [7:0] OP_START = 8'h04;
    localparam logic [7:0] OP_STOP = 8'h05;
    localparam logic [7:0] OP_MAP_UPDATE = 8'h06;
    localparam logic [7:0] OP_MAP_DUMP = 8'h07;
    localparam logic [7:0] OP_HIST_DUMP = 8'h08;
    localparam logic [7:0] OP_STATUS = 8'h09;
    localparam logic [7:0] OP_CLEAR = 8'h0A;

    // Link state
    logic link_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_alive <= 1'b0;
        end else begin
            core_alive <= 1'b1;
        end
    end

    svs_sync_cell #(
        .WIDTH (1)
    ) u_fab_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fab_alive),
        .q     (fab_up)
    );

    assign link_up = core_alive && fab_up;
    assign command_clear = !link_up;
    assign response_clear = !link_up;

    // Clock mux state
    logic on_a_sync;
    logic on_b_sync;
    logic switch_done;

    svs_sync_cell #(
        .WIDTH (2)
    ) u_mux_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({on_b, on_a}),
        .q     ({on_b_sync, on_a_sync})
    );

    assign switch_done = sel_b ? (on_b_sync && !on_a_sync) : (on_a_sync && !on_b_sync);

    // Command head register
    logic        head_valid;
    logic        head_ok;
    logic        head_pop;
    logic [32:0] head_data;

    assign command_ready = link_up && (!head_valid || head_pop);
    assign head_ok = head_valid && link_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (!link_up) begin
            head_valid <= 1'b0;
        end else if (!head_valid || head_pop) begin
            head_valid <= command_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || head_pop) begin
            head_data <= command_data;
        end
    end

    // Command decode
    typedef enum logic [2:0] {
        CMD_HEADER,
        CMD_DISCARD,
        CMD_REGISTER,
        CMD_TABLE,
        CMD_UPDATE,
        CMD_FORMAT,
        CMD_STATUS,
        CMD_DUMP
    } command_state_t;

    typedef enum logic [1:0] {
        SCAN_IDLE,
        SCAN_LOAD,
        SCAN_RUN,
        SCAN_DRAIN
    } scan_state_t;

    command_state_t command_state;
    scan_state_t    scan_state;
    logic           head_last;
    logic [7:0]     opcode;
    logic           header_only;
    logic           with_payload;
    logic           known;
    logic           scan_idle;
    logic           clears_done;
    logic           clear_recent;
    logic           clear_running;
    logic           table_valid;

    assign head_last = head_data[32];
    assign opcode = head_data[31:24];
    assign header_only = (opcode == OP_FORMAT) || (opcode == OP_START) || (opcode == OP_STOP)
                         || (opcode == OP_MAP_DUMP) || (opcode == OP_HIST_DUMP)
                         || (opcode == OP_STATUS) || (opcode == OP_CLEAR);
    assign with_payload = (opcode == OP_REG_WRITE) || (opcode == OP_TABLE_WRITE)
                          || (opcode == OP_MAP_UPDATE);
    assign known = header_only || with_payload;

    assign scan_idle = (scan_state == SCAN_IDLE) && idle;
    assign clears_done = !clear_running;

    // Header decision
    logic header_seen;
    logic header_ready;
    logic act_format;
    logic act_start;
    logic act_stop;
    logic act_dump;
    logic act_status;
    logic act_clear;
    logic open_payload;
    logic count_malformed;
    logic count_unknown;

    assign header_seen = (command_state == CMD_HEADER) && head_ok;

    always_comb begin
        header_ready = 1'b1;
        case (opcode)
            OP_FORMAT: header_ready = scan_idle;
            OP_START: header_ready = scan_idle && clears_done;
            OP_MAP_DUMP: header_ready = clears_done;
            OP_HIST_DUMP: header_ready = clears_done;
            OP_CLEAR: header_ready = scan_idle && clears_done;
            default: header_ready = 1'b1;
        endcase
    end

    assign act_format = header_seen && head_last && (opcode == OP_FORMAT) && header_ready;
    assign act_start = header_seen && head_last && (opcode == OP_START) && header_ready;
    assign act_stop = header_seen && head_last && (opcode == OP_STOP);
    assign act_dump = header_seen && head_last && ((opcode == OP_MAP_DUMP) || (opcode == OP_HIST_DUMP))
                      && header_ready;
    assign act_status = header_seen && head_last && (opcode == OP_STATUS);
    assign act_clear = header_seen && head_last && (opcode == OP_CLEAR) && header_ready;
    assign open_payload = header_seen && !head_last && with_payload;

    // Payload steps
    logic [7:0]  register_address;
    logic        register_act;
    logic        register_bad;
    logic        table_step;
    logic        table_overrun;
    logic [8:0]  table_words;
    logic        update_load;
    logic        update_finish;
    logic        status_push;
    logic        status_finish;
    logic        dump_finish;

    assign register_act = (command_state == CMD_REGISTER) && head_ok && head_last && scan_idle;
    assign register_bad = (command_state == CMD_REGISTER) && head_ok && !head_last;
    assign table_step = (command_state == CMD_TABLE) && head_ok && scan_idle;
    assign table_overrun = table_step && (table_words == 9'd256);

    // Head pops
    always_comb begin
        head_pop = 1'b0;
        count_malformed = 1'b0;
        count_unknown = 1'b0;
        if (header_seen) begin
            if (!known) begin
                head_pop = 1'b1;
                count_unknown = 1'b1;
            end else if (header_only && !head_last) begin
                head_pop = 1'b1;
                count_malformed = 1'b1;
            end else if (with_payload && head_last) begin
                head_pop = 1'b1;
                count_malformed = 1'b1;
            end else if (with_payload) begin
                head_pop = 1'b1;
            end else begin
                head_pop = act_format || act_start || act_stop || act_dump || act_status || act_clear;
            end
        end
        if (command_state == CMD_DISCARD) begin
            head_pop = 1'b1;
        end
        if (register_bad) begin
            head_pop = 1'b1;
            count_malformed = 1'b1;
        end
        if (register_act) begin
            head_pop = 1'b1;
            count_malformed = (register_address > 8'h06);
        end
        if (table_step) begin
            head_pop = 1'b1;
            count_malformed = table_overrun;
        end
        if (update_load) begin
            head_pop = 1'b1;
        end
    end

    // Command state
    logic [7:0]  header_argument;
    logic        update_pending_last;
    logic        dump_in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_state <= CMD_HEADER;
            header_argument <= 8'd0;
        end else if (!link_up && dump_in_flight) begin
            command_state <= CMD_DUMP;
        end else if (!link_up) begin
            command_state <= CMD_HEADER;
        end else begin
            case (command_state)
                CMD_HEADER: begin
                    if (header_seen) begin
                        header_argument <= head_data[7:0];
                        if (!known && !head_last) begin
                            command_state <= CMD_DISCARD;
                        end else if (header_only && !head_last) begin
                            command_state <= CMD_DISCARD;
                        end else if (open_payload && opcode == OP_REG_WRITE) begin
                            command_state <= CMD_REGISTER;
                        end else if (open_payload && opcode == OP_TABLE_WRITE) begin
                            command_state <= CMD_TABLE;
                        end else if (open_payload) begin
                            command_state <= CMD_UPDATE;
                        end else if (act_format) begin
                            command_state <= CMD_FORMAT;
                        end else if (act_status) begin
                            command_state <= CMD_STATUS;
                        end else if (act_dump) begin
                            command_state <= CMD_DUMP;
                        end
                    end
                end
                CMD_DISCARD: begin
                    if (head_ok && head_last) begin
                        command_state <= CMD_HEADER;
                    end
                end
                CMD_REGISTER: begin
                    if (register_bad) begin
                        command_state <= CMD_DISCARD;
                    end else if (register_act) begin
                        command_state <= CMD_HEADER;
                    end
                end
                CMD_TABLE: begin
                    if (table_step && head_last) begin
                        command_state <= CMD_HEADER;
                    end else if (table_overrun) begin
                        command_state <= CMD_DISCARD;
                    end
                end
                CMD_UPDATE: begin
                    if (update_finish) begin
                        command_state <= CMD_HEADER;
                    end
                end
                CMD_FORMAT: begin
                    if (switch_done) begin
                        command_state <= CMD_HEADER;
                    end
                end
                CMD_STATUS: begin
                    if (status_finish) begin
                        command_state <= CMD_HEADER;
                    end
                end
                default: begin
                    if (dump_finish) begin
                        command_state <= CMD_HEADER;
                    end
                end
            endcase
        end
    end

    assign register_address = header_argument;

    // Registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 6'd0;
            corr_threshold <= 16'h0400;
            wedge_words <= 10'd64;
            window_words <= 3'd2;
            map_base <= 16'd0;
            zone_shift <= 4'd2;
            reassign_len <= 7'd8;
        end else if (register_act) begin
            case (register_address)
                8'h00: offset <= head_data[5:0];
                8'h01: corr_threshold <= head_data[15:0];
                8'h02: wedge_words <= head_data[9:0];
                8'h03: window_words <= head_data[2:0];
                8'h04: map_base <= head_data[15:0];
                8'h05: zone_shift <= head_data[3:0];
                8'h06: reassign_len <= head_data[6:0];
                default: ;
            endcase
        end
    end

    // Thresholds table writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_address <= 8'd0;
            table_data <= 32'd0;
            table_words <= 9'd0;
            table_valid <= 1'b0;
        end else begin
            table_write <= table_step && !table_overrun;
            if (open_payload && opcode == OP_TABLE_WRITE) begin
                table_address <= head_data[7:0] - 8'd1;
                table_words <= 9'd0;
            end else if (table_step && !table_overrun) begin
                table_address <= table_address + 8'd1;
                table_data <= head_data[31:0];
                table_words <= table_words + 9'd1;
                if (head_last) begin
                    table_valid <= 1'b1;
                end
            end
        end
    end

    // Format register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_b <= 1'b0;
        end else if (act_format) begin
            sel_b <= head_data[0];
        end
    end

    // Clear sweeps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_start <= 1'b0;
            hist_clear_start <= 1'b0;
            clear_recent <= 1'b0;
            clear_running <= 1'b1;
        end else begin
            clear_start <= act_clear && head_data[0];
            hist_clear_start <= act_clear && head_data[1];
            clear_recent <= act_clear;
            // The sweeps report busy only two cycles after the CLEAR acts,
            // so the CLEAR and the cycle after it count as running too.
            clear_running <= clear_busy || hist_clear_busy || act_clear || clear_recent;
        end
    end

    // Scan control
    logic [15:0] record_count;
    logic [15:0] unmatched_count;
    logic [15:0] outside_count;
    logic        load_armed;
    logic        scan_counting;
    logic        last_record;
    logic [3:0]  drain_count;

    // Records already made when STOP acts are still graded in SCAN_DRAIN, and
    // count in this scan.
    assign scan_counting = (scan_state == SCAN_RUN) || (scan_state == SCAN_DRAIN);
    assign last_record = (scan_state == SCAN_RUN) && graded && (record_count + 16'd1 == wedge_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_state <= SCAN_IDLE;
            scan_start <= 1'b0;
            scan_active <= 1'b0;
            scan_end <= 1'b0;
            pattern_load <= 1'b0;
            load_armed <= 1'b0;
            wedge_count <= 16'd0;
            drain_count <= 4'd0;
        end else begin
            scan_start <= 1'b0;
            scan_end <= 1'b0;
            pattern_load <= 1'b0;
            load_armed <= (scan_state == SCAN_LOAD);
            // A record already in the classifier when STOP acts still reaches
            // the rewrite scheduler, so the run is flushed only once it has drained.
            if (act_stop && scan_state != SCAN_IDLE && scan_state != SCAN_DRAIN) begin
                scan_state <= SCAN_DRAIN;
                scan_active <= 1'b0;
                drain_count <= 4'd8;
            end else if (scan_state == SCAN_DRAIN) begin
                drain_count <= drain_count - 4'd1;
                if (drain_count == 4'd0) begin
                    scan_state <= SCAN_IDLE;
                    scan_end <= 1'b1;
                end
            end else if (act_start && table_valid && head_data[15:0] != 16'd0) begin
                scan_state <= SCAN_LOAD;
                pattern_load <= 1'b1;
                wedge_count <= head_data[15:0];
            end else if (scan_state == SCAN_LOAD && load_armed && pattern_ready) begin
                scan_state <= SCAN_RUN;
                scan_start <= 1'b1;
                scan_active <= 1'b1;
            end else if (last_record) begin
                scan_state <= SCAN_IDLE;
                scan_active <= 1'b0;
                scan_end <= 1'b1;
            end
        end
    end

    // MAP_UPDATE halves
    logic [14:0] update_low;
    logic [14:0] update_high;
    logic [1:0]  update_pending;
    logic [1:0]  update_pending_after;
    logic        update_take;
    logic        update_grade_set;
    logic [1:0]  update_grade;

    assign host_valid = (update_pending != 2'b00);
    assign update_take = host_valid && host_ready;

    always_comb begin
        update_pending_after = update_pending;
        if (update_take && update_pending[0]) begin
            update_pending_after[0] = 1'b0;
        end else if (update_take) begin
            update_pending_after[1] = 1'b0;
        end
    end

    assign update_load = (command_state == CMD_UPDATE) && !update_pending_last && head_ok
                         && (update_pending_after == 2'b00) && clears_done;
    assign update_finish = (command_state == CMD_UPDATE) && update_pending_last
                           && (update_pending_after == 2'b00);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_low <= 15'd0;
            update_high <= 15'd0;
            update_pending <= 2'b00;
            update_pending_last <= 1'b0;
            update_grade_set <= 1'b0;
            update_grade <= 2'd0;
        end else if (!link_up) begin
            update_pending <= 2'b00;
            update_pending_last <= 1'b0;
        end else begin
            if (open_payload && opcode == OP_MAP_UPDATE) begin
                update_grade <= head_data[1:0];
                update_grade_set <= head_data[8];
            end
            if (update_load) begin
                update_low <= head_data[14:0];
                update_high <= head_data[30:16];
                update_pending <= {head_data[31], head_data[15]};
                update_pending_last <= head_last;
            end else begin
                update_pending <= update_pending_after;
            end
            if (update_finish) begin
                update_pending_last <= 1'b0;
            end
        end
    end

    assign host_track_index = update_pending[0] ? update_low[14:9] : update_high[14:9];
    assign host_sector = update_pending[0] ? update_low[8:0] : update_high[8:0];
    assign host_grade = update_grade;
    assign host_set = update_grade_set;

    // Status counters
    logic [31:0] taken_count;
    logic [15:0] dropped_count;
    logic [15:0] lost_count;
    logic [15:0] malformed_count;
    logic [7:0]  unknown_count;
    logic [7:0]  rejected_count;
    logic        reject_start;

    assign reject_start = act_start && (!table_valid || head_data[15:0] == 16'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_count <= 16'd0;
            unmatched_count <= 16'd0;
            outside_count <= 16'd0;
        end else if (act_start && !reject_start) begin
            record_count <= 16'd0;
            unmatched_count <= 16'd0;
            outside_count <= 16'd0;
        end else if (scan_counting) begin
            if (graded) begin
                record_count <= record_count + 16'd1;
            end
            if (unmatched) begin
                unmatched_count <= unmatched_count + 16'd1;
            end
            if (outside) begin
                outside_count <= outside_count + 16'd1;
            end
        end
    end

    // svs_sync clears its lock only at scan_start, after the pattern load, and
    // never if STOP acts first. Until then the lock it shows is the last scan's.
    logic lock_stale;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_stale <= 1'b0;
        end else if (act_start && !reject_start) begin
            lock_stale <= 1'b1;
        end else if (scan_start) begin
            lock_stale <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_count <= 32'd0;
            dropped_count <= 16'd0;
            lost_count <= 16'd0;
            malformed_count <= 16'd0;
            unknown_count <= 8'd0;
            rejected_count <= 8'd0;
        end else begin
            if (taken) begin
                taken_count <= taken_count + 32'd1;
            end
            if (rw_dropped && dropped_count != 16'hFFFF) begin
                dropped_count <= dropped_count + 16'd1;
            end
            if (list_lost && lost_count != 16'hFFFF) begin
                lost_count <= lost_count + 16'd1;
            end
            if (count_malformed && malformed_count != 16'hFFFF) begin
                malformed_count <= malformed_count + 16'd1;
            end
            if (count_unknown && unknown_count != 8'hFF) begin
                unknown_count <= unknown_count + 8'd1;
            end
            if (reject_start && rejected_count != 8'hFF) begin
                rejected_count <= rejected_count + 8'd1;
            end
        end
    end

    // STATUS packet
    logic [3:0]  status_index;
    logic [31:0] status_word;
    logic [5:0]  sync_length;

    assign sync_length = 6'(SYNC_LEN);

    always_comb begin
        case (status_index)
            4'd0: status_word = {8'h81, 8'h00, 16'd8};
            4'd1: status_word = {26'd0, lock && !lock_stale, wr_inhibit, !clears_done, table_valid, on_b_sync,
                                 scan_state != SCAN_IDLE};
            4'd2: status_word = {16'd0, record_count};
            4'd3: status_word = {16'd0, unmatched_count};
            4'd4: status_word = {16'd0, outside_count};
            4'd5: status_word = taken_count;
            4'd6: status_word = {lost_count, dropped_count};
            4'd7: status_word = {rejected_count, unknown_count, malformed_count};
            default: status_word = {2'd0, sync_length, 1'b0, reassign_len, zone_shift, 1'b0,
                                    window_words, 2'd0, offset};
        endcase
    end

    assign status_push = (command_state == CMD_STATUS) && link_up;
    assign status_finish = status_push && response_ready && (status_index == 4'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_index <= 4'd0;
        end else if (command_state != CMD_STATUS || !link_up) begin
            status_index <= 4'd0;
        end else if (status_push && response_ready) begin
            status_index <= status_index + 4'd1;
        end
    end

    // Dumps
    logic        dump_hist;
    logic        dump_header_done;
    logic [5:0]  dump_first_track;
    logic [11:0] dump_total;
    logic [11:0] dump_requested;
    logic [11:0] dump_pushed;
    logic [4:0]  dump_outstanding;
    logic        dump_request;
    logic        dump_take;
    logic        dump_return;
    logic [31:0] dump_return_data;
    logic        dump_header_push;
    logic        dump_data_push;
    logic        dump_more;
    logic        dump_room;
    logic        dump_active;

    assign dump_active = (command_state == CMD_DUMP) && link_up;
    assign dump_take = dump_hist ? (hist_valid && hist_ready) : (dump_valid && dump_ready);
    assign dump_return = dump_hist ? hist_data_valid : dump_data_valid;
    assign dump_return_data = dump_hist ? hist_data : dump_data;
    assign dump_header_push = dump_active && !dump_header_done;
    assign dump_data_push = dump_active && dump_return;
    assign dump_in_flight = (dump_outstanding != 5'd0) || dump_request;
    assign dump_finish = dump_active && dump_data_push && (dump_pushed + 12'd1 == dump_total);
    assign dump_more = (dump_requested != dump_total);
    assign dump_room = (dump_outstanding + 5'(dump_take)) < response_free;

    assign dump_valid = dump_request && !dump_hist;
    assign hist_valid = dump_request && dump_hist;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_hist <= 1'b0;
            dump_header_done <= 1'b0;
            dump_first_track <= 6'd0;
            dump_total <= 12'd0;
            dump_requested <= 12'd0;
            dump_pushed <= 12'd0;
            dump_request <= 1'b0;
            dump_word <= 11'd0;
            hist_address <= 8'd0;
        end else if (act_dump) begin
            dump_hist <= (opcode == OP_HIST_DUMP);
            dump_header_done <= 1'b0;
            dump_first_track <= head_data[5:0];
            dump_total <= (opcode == OP_HIST_DUMP) ? 12'd256 : {1'b0, head_data[13:8], 5'd0} + 12'd32;
            dump_requested <= 12'd0;
            dump_pushed <= 12'd0;
        end else begin
            if (dump_header_push && response_ready) begin
                dump_header_done <= 1'b1;
            end
            if (dump_data_push) begin
                dump_pushed <= dump_pushed + 12'd1;
            end
            if (!dump_active) begin
                dump_request <= 1'b0;
            end else if (!dump_request || dump_take) begin
                dump_request <= dump_header_done && dump_more && dump_room;
                if (dump_header_done && dump_more && dump_room) begin
                    dump_requested <= dump_requested + 12'd1;
                    dump_word <= {dump_first_track + dump_requested[10:5], dump_requested[4:0]};
                    hist_address <= dump_requested[7:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_outstanding <= 5'd0;
        end else begin
            dump_outstanding <= dump_outstanding + 5'(dump_take) - 5'(dump_return);
        end
    end

    // Response FIFO writes
    always_comb begin
        response_valid = 1'b0;
        response_data = {1'b0, status_word};
        if (status_push) begin
            response_valid = 1'b1;
            response_data = {status_index == 4'd8, status_word};
        end else if (dump_header_push) begin
            response_valid = 1'b1;
            response_data = {1'b0, dump_hist ? 8'h83 : 8'h82, 8'h00, 4'd0, dump_total};
        end else if (dump_data_push) begin
            response_valid = 1'b1;
            response_data = {dump_pushed + 12'd1 == dump_total, dump_return_data};
        end
    end

endmodule
