// Host side of the block on clk_fab. Input beats land in a port register and a
// two-entry skid buffer, and the parser pushes them into the command FIFO,
// dropping the rest of a packet that was open at s_axis when a core reset came.
// The formatter fills the m_axis register from the response FIFO or from a
// handed-over rewrite list, one whole packet at a time, and closes a packet cut
// by a reset with one or two ABORT words, counting its words from the header.
// A core reset reaches this side only as the link falling on clk, so every
// register here, the ready output among them, changes only at clk edges.

module svs_host (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    output logic        command_valid,
    input  logic        command_ready,
    output logic [32:0] command_data,
    output logic        command_clear,

    input  logic        response_valid,
    output logic        response_ready,
    input  logic [32:0] response_data,
    output logic        response_clear,

    output logic        fab_alive,
    input  logic        core_alive,

    input  logic [1:0]  hand_toggle,
    output logic [1:0]  return_toggle,
    input  logic [9:0]  list_count0,
    input  logic [9:0]  list_count1,
    output logic [1:0]  list_read,
    output logic [8:0]  list_address,
    input  logic [31:0] list_data0,
    input  logic [31:0] list_data1
);

    // Link state
    logic core_alive_sync;
    logic link_up;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fab_alive <= 1'b0;
        end else begin
            fab_alive <= 1'b1;
        end
    end

    svs_sync_cell #(
        .WIDTH (1)
    ) u_core_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_alive),
        .q     (core_alive_sync)
    );

    assign link_up = fab_alive && core_alive_sync;
    assign command_clear = !link_up;
    assign response_clear = !link_up;

    // Port register
    // Beats still here or in the skid buffer when the link falls are dropped,
    // and those already in the command FIFO go with its clear.
    logic [31:0] port_data;
    logic        port_last;
    logic        port_valid;
    logic        port_ready;
    logic        arrived;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else if (!link_up) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= s_axis_tvalid;
            port_ready <= s_axis_tready;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= s_axis_tdata;
        port_last <= s_axis_tlast;
    end

    assign arrived = port_valid && port_ready;

    // Packet position at s_axis
    logic port_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_open <= 1'b0;
        end else if (s_axis_tvalid && s_axis_tready) begin
            port_open <= !s_axis_tlast;
        end
    end

    // Skid buffer
    logic [32:0] skid_head;
    logic [32:0] skid_tail;
    logic [1:0]  skid_count;
    logic [1:0]  skid_count_next;
    logic [32:0] beat;
    logic        beat_valid;
    logic        beat_take;

    assign beat = (skid_count != 2'd0) ? skid_head : {port_last, port_data};
    assign beat_valid = (skid_count != 2'd0) || arrived;

    always_comb begin
        skid_count_next = skid_count;
        if (arrived && !beat_take) begin
            skid_count_next = skid_count + 2'd1;
        end else if (!arrived && beat_take) begin
            skid_count_next = skid_count - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
        end else if (!link_up) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_count == 2'd0 || beat_take) begin
            skid_head <= (skid_count == 2'd2) ? skid_tail : {port_last, port_data};
        end
        if (arrived && skid_count_next == 2'd2) begin
            skid_tail <= {port_last, port_data};
        end
    end

    // The ready register only rises with the buffer empty, because a beat can
    // still arrive in each of the two cycles after it falls. It follows the
    // link one edge later, so after a core reset it can stay high for three
    // edges, two in the link's synchronizer and one here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= link_up && (skid_count_next == 2'd0);
        end
    end

    // Parser
    // Every beat taken before the link fell is gone, so the input after it
    // starts where the host stands at s_axis.
    logic discard;

    assign command_valid = beat_valid && !discard;
    assign command_data = beat;
    assign beat_take = beat_valid && (discard || command_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard <= 1'b0;
        end else if (!link_up) begin
            discard <= port_open;
        end else if (beat_take && discard && beat[32]) begin
            discard <= 1'b0;
        end
    end

    // Rewrite list handover
    logic [1:0] hand_sync;
    logic [1:0] hand_seen;
    logic [1:0] list_waiting;

    svs_sync_cell #(
        .WIDTH (2)
    ) u_hand_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hand_toggle),
        .q     (hand_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hand_seen <= 2'b00;
        end else if (!link_up) begin
            hand_seen <= 2'b00;
        end else begin
            hand_seen <= hand_sync;
        end
    end

    assign list_waiting = hand_seen ^ return_toggle;

    // Formatter source
    typedef enum logic [1:0] {
        SOURCE_NONE,
        SOURCE_RESPONSE,
        SOURCE_LIST_HEADER,
        SOURCE_LIST
    } source_t;

    source_t     source;
    logic        load;
    logic        next_valid;
    logic [31:0] next_data;
    logic        next_last;
    logic        drain_list;
    logic        list_pick;
    logic        list_start;
    logic        list_done;
    logic [9:0]  list_total;
    logic [9:0]  list_pick_count;
    logic [31:0] list_word;
    logic        list_word_valid;
    logic        list_word_last;
    logic        list_word_pop;

    assign load = !m_axis_tvalid || m_axis_tready;

    // Packet position at m_axis
    // The position is taken from the output register one cycle after its
    // load, not from the words offered to it, so that it always matches what
    // the host sees, also where a core reset changed the source at that load.
    logic        load_q;
    logic        out_open_q;
    logic [15:0] out_left_q;
    logic        out_open;
    logic [15:0] out_left;
    logic        abort;
    logic        abort_pending;
    logic        abort_last;

    always_comb begin
        out_open = out_open_q;
        out_left = out_left_q;
        if (load_q && m_axis_tvalid) begin
            out_open = !m_axis_tlast;
            out_left = out_open_q ? (out_left_q - 16'd1) : m_axis_tdata[15:0];
        end
    end

    // A packet left open when the link falls ends with ABORT in the place of
    // its next word. Where that place is its last word, ABORT goes there
    // without tlast and a second one follows with tlast.
    assign abort = out_open && (abort_pending || !link_up);
    assign abort_last = (out_left != 16'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_q <= 1'b0;
            out_open_q <= 1'b0;
            out_left_q <= 16'd0;
            abort_pending <= 1'b0;
        end else begin
            load_q <= load;
            out_open_q <= out_open;
            out_left_q <= out_left;
            abort_pending <= abort;
        end
    end

    always_comb begin
        list_pick = drain_list;
        if (!list_waiting[drain_list]) begin
            list_pick = !drain_list;
        end
    end

    assign list_pick_count = list_pick ? list_count1 : list_count0;
    assign list_start = (source == SOURCE_NONE) && link_up && !out_open && (list_waiting != 2'b00);

    always_comb begin
        next_valid = 1'b0;
        next_data = list_word;
        next_last = 1'b0;
        if (abort) begin
            next_valid = 1'b1;
            next_data = 32'hFF00_0000;
            next_last = abort_last;
        end else if (source == SOURCE_RESPONSE) begin
            next_valid = response_valid;
            next_data = response_data[31:0];
            next_last = response_data[32];
        end else if (source == SOURCE_LIST_HEADER) begin
            next_valid = link_up;
            next_data = {8'h84, 14'd0, list_total};
        end else if (source == SOURCE_LIST) begin
            next_valid = list_word_valid && link_up;
            next_last = list_word_last;
        end
    end

    assign response_ready = load && !abort && (source == SOURCE_RESPONSE);
    assign list_word_pop = load && !abort && link_up && (source == SOURCE_LIST) && list_word_valid;
    assign list_done = list_word_pop && list_word_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source <= SOURCE_NONE;
            drain_list <= 1'b0;
            list_total <= 10'd0;
        end else if (!link_up) begin
            source <= SOURCE_NONE;
            drain_list <= 1'b0;
        end else begin
            case (source)
                SOURCE_NONE: begin
                    if (list_start && list_pick_count != 10'd0) begin
                        source <= SOURCE_LIST_HEADER;
                        drain_list <= list_pick;
                        list_total <= list_pick_count;
                    end else if (list_start) begin
                        drain_list <= !list_pick;
                    end else if (!out_open && response_valid) begin
                        source <= SOURCE_RESPONSE;
                    end
                end
                SOURCE_RESPONSE: begin
                    if (response_ready && response_valid && response_data[32]) begin
                        source <= SOURCE_NONE;
                    end
                end
                SOURCE_LIST_HEADER: begin
                    if (load && !abort) begin
                        source <= SOURCE_LIST;
                    end
                end
                default: begin
                    if (list_done) begin
                        source <= SOURCE_NONE;
                        drain_list <= !drain_list;
                    end
                end
            endcase
        end
    end

    // A list goes back to the scheduler once its last entry has been read,
    // and an empty one at once.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_toggle <= 2'b00;
        end else if (!link_up) begin
            return_toggle <= 2'b00;
        end else if (list_done) begin
            return_toggle[drain_list] <= !return_toggle[drain_list];
        end else if (source == SOURCE_NONE && list_start && list_pick_count == 10'd0) begin
            return_toggle[list_pick] <= !return_toggle[list_pick];
        end
    end

    // List reads
    logic       read_issue;
    logic       read_pending;
    logic       read_arriving;
    logic [9:0] read_next;

    assign read_issue = (source == SOURCE_LIST_HEADER || source == SOURCE_LIST)
                        && (list_read == 2'b00) && !read_pending && !read_arriving
                        && (!list_word_valid || list_word_pop)
                        && (read_next != list_total);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_read <= 2'b00;
            list_address <= 9'd0;
            read_next <= 10'd0;
            read_pending <= 1'b0;
            read_arriving <= 1'b0;
        end else if (!link_up || source == SOURCE_NONE) begin
            list_read <= 2'b00;
            read_next <= 10'd0;
            read_pending <= 1'b0;
            read_arriving <= 1'b0;
        end else begin
            list_read <= 2'b00;
            if (read_issue) begin
                list_read[drain_list] <= 1'b1;
                list_address <= read_next[8:0];
                read_next <= read_next + 10'd1;
            end
            read_pending <= (list_read != 2'b00);
            read_arriving <= read_pending;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_word_valid <= 1'b0;
            list_word_last <= 1'b0;
            list_word <= 32'd0;
        end else if (!link_up || source == SOURCE_NONE) begin
            list_word_valid <= 1'b0;
        end else if (read_arriving) begin
            list_word_valid <= 1'b1;
            list_word_last <= (read_next == list_total);
            list_word <= drain_list ? list_data1 : list_data0;
        end else if (list_word_pop) begin
            list_word_valid <= 1'b0;
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 32'd0;
            m_axis_tlast <= 1'b0;
        end else if (load) begin
            m_axis_tvalid <= next_valid;
            m_axis_tdata <= next_data;
            m_axis_tlast <= next_last;
        end
    end

endmodule
