// Every map access (classifier update, host update or set, dump read and the
// clear sweep) goes through one ordered pipeline over the four banks. An update
// reads its word on port 1, merges its field one cycle after the bank register,
// and writes the merged word on port 0 the cycle after that. A word reaches the
// array only three cycles after its own read, so the merge stage takes the
// newest copy from the three write stages, chosen by address compares made one
// cycle earlier.

module svs_map (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cls_valid,
    input  logic [5:0]  cls_track_index,
    input  logic [8:0]  cls_sector,
    input  logic [1:0]  cls_grade,

    input  logic        host_valid,
    output logic        host_ready,
    input  logic [5:0]  host_track_index,
    input  logic [8:0]  host_sector,
    input  logic [1:0]  host_grade,
    input  logic        host_set,

    input  logic        dump_valid,
    output logic        dump_ready,
    input  logic [10:0] dump_word,
    output logic [31:0] dump_data,
    output logic        dump_data_valid,

    input  logic        clear_start,
    output logic        clear_busy,

    output logic        taken
);

    // Request arbitration
    logic       clear_busy_q;
    logic [8:0] clear_word;
    logic       take_host;
    logic       take_dump;
    logic       take_clear;

    assign host_ready = !cls_valid && !clear_busy_q;
    assign dump_ready = !cls_valid && !clear_busy_q && !host_valid;
    assign take_host = host_valid && host_ready;
    assign take_dump = dump_valid && dump_ready;
    assign take_clear = clear_busy_q && !cls_valid;

    logic [1:0] request_bank;
    logic [8:0] request_word;
    logic [3:0] request_field;
    logic [1:0] request_grade;
    logic       request_set;
    logic       request_update;
    logic [3:0] request_bank_hot;

    always_comb begin
        if (cls_valid) begin
            request_bank = cls_track_index[1:0];
            request_word = {cls_track_index[5:2], cls_sector[8:4]};
            request_field = cls_sector[3:0];
            request_grade = cls_grade;
            request_set = 1'b0;
        end else if (clear_busy_q) begin
            request_bank = 2'd0;
            request_word = clear_word;
            request_field = 4'd0;
            request_grade = 2'd0;
            request_set = 1'b0;
        end else if (host_valid) begin
            request_bank = host_track_index[1:0];
            request_word = {host_track_index[5:2], host_sector[8:4]};
            request_field = host_sector[3:0];
            request_grade = host_grade;
            request_set = host_set;
        end else begin
            request_bank = dump_word[6:5];
            request_word = {dump_word[10:7], dump_word[4:0]};
            request_field = 4'd0;
            request_grade = 2'd0;
            request_set = 1'b0;
        end
    end

    assign request_update = cls_valid || take_host;

    always_comb begin
        request_bank_hot = 4'b0000;
        request_bank_hot[request_bank] = 1'b1;
    end

    // Clear sweep
    // A classifier update takes the cycle from the sweep. An update to a word
    // that the sweep has not reached yet is therefore cleared later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy_q <= 1'b1;
            clear_word <= 9'd0;
        end else if (clear_start) begin
            clear_busy_q <= 1'b1;
            clear_word <= 9'd0;
        end else if (take_clear) begin
            clear_word <= clear_word + 9'd1;
            if (clear_word == 9'd511) begin
                clear_busy_q <= 1'b0;
            end
        end
    end

    assign clear_busy = clear_busy_q;

    // Stage A: address at the port 1 pins
    logic [3:0] a_csb;
    logic [3:0] a_write;
    logic       a_update;
    logic       a_set;
    logic       a_dump;
    logic [8:0] a_word;
    logic [3:0] a_field;
    logic [1:0] a_grade;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_csb <= 4'b1111;
            a_write <= 4'b0000;
            a_update <= 1'b0;
            a_dump <= 1'b0;
        end else begin
            a_csb <= (request_update || take_dump) ? ~request_bank_hot : 4'b1111;
            a_write <= request_update ? request_bank_hot : (take_clear ? 4'b1111 : 4'b0000);
            a_update <= request_update;
            a_dump <= take_dump;
        end
    end

    always_ff @(posedge clk) begin
        a_word <= request_word;
        a_field <= request_field;
        a_grade <= request_grade;
        a_set <= request_set;
    end

    // Stage B: array read, forwarding compares
    logic [3:0]  b_read;
    logic [3:0]  b_write;
    logic        b_update;
    logic        b_set;
    logic        b_dump;
    logic [8:0]  b_word;
    logic [3:0]  b_field;
    logic [1:0]  b_grade;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_read <= 4'b0000;
            b_write <= 4'b0000;
            b_update <= 1'b0;
            b_dump <= 1'b0;
        end else begin
            b_read <= ~a_csb;
            b_write <= a_write;
            b_update <= a_update;
            b_dump <= a_dump;
        end
    end

    always_ff @(posedge clk) begin
        b_word <= a_word;
        b_field <= a_field;
        b_grade <= a_grade;
        b_set <= a_set;
    end

    logic [3:0]  m_write;
    logic [8:0]  m_word;
    logic [3:0]  w1_csb;
    logic [8:0]  w1_word;
    logic [3:0]  w2_write;
    logic [8:0]  w2_word;
    logic        hit_m;
    logic        hit_w1;
    logic        hit_w2;
    logic [15:0] b_field_hot;

    assign hit_m = (m_word == b_word) && ((m_write & b_read) != 4'b0000);
    assign hit_w1 = (w1_word == b_word) && ((~w1_csb & b_read) != 4'b0000);
    assign hit_w2 = (w2_word == b_word) && ((w2_write & b_read) != 4'b0000);

    always_comb begin
        b_field_hot = 16'd0;
        b_field_hot[b_field] = b_update;
    end

    // Stage M: source select and merge
    logic        m_from_w1;
    logic        m_from_w2;
    logic        m_from_w3;
    logic [3:0]  m_from_bank;
    logic        m_update;
    logic        m_set;
    logic        m_dump;
    logic [15:0] m_field_hot;
    logic [1:0]  m_grade;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_write <= 4'b0000;
            m_update <= 1'b0;
            m_dump <= 1'b0;
            m_from_w1 <= 1'b0;
            m_from_w2 <= 1'b0;
            m_from_w3 <= 1'b0;
            m_from_bank <= 4'b0000;
        end else begin
            m_write <= b_write;
            m_update <= b_update;
            m_dump <= b_dump;
            m_from_w1 <= hit_m;
            m_from_w2 <= hit_w1 && !hit_m;
            m_from_w3 <= hit_w2 && !hit_w1 && !hit_m;
            m_from_bank <= (hit_m || hit_w1 || hit_w2) ? 4'b0000 : b_read;
        end
    end

    always_ff @(posedge clk) begin
        m_word <= b_word;
        m_field_hot <= b_field_hot;
        m_grade <= b_grade;
        m_set <= b_set;
    end

    logic [31:0] bank_data [4];
    logic [31:0] w1_data;
    logic [31:0] w2_data;
    logic [31:0] w3_data;
    logic [31:0] m_source;
    logic [31:0] m_merged;

    always_comb begin
        m_source = ({32{m_from_w1}} & w1_data)
                 | ({32{m_from_w2}} & w2_data)
                 | ({32{m_from_w3}} & w3_data)
                 | ({32{m_from_bank[0]}} & bank_data[0])
                 | ({32{m_from_bank[1]}} & bank_data[1])
                 | ({32{m_from_bank[2]}} & bank_data[2])
                 | ({32{m_from_bank[3]}} & bank_data[3]);
    end

    always_comb begin
        m_merged = m_source;
        for (int i = 0; i < 16; i++) begin
            if (m_field_hot[i]) begin
                if (m_set || m_grade > m_source[2*i +: 2]) begin
                    m_merged[2*i +: 2] = m_grade;
                end
            end
        end
    end

    // Write stages: W1 at the port 0 pins, W2 in the array write, W3 written
    logic w1_update;
    logic w1_dump;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w1_csb <= 4'b1111;
            w1_update <= 1'b0;
            w1_dump <= 1'b0;
            w2_write <= 4'b0000;
        end else begin
            w1_csb <= ~m_write;
            w1_update <= m_update;
            w1_dump <= m_dump;
            w2_write <= ~w1_csb;
        end
    end

    always_ff @(posedge clk) begin
        w1_word <= m_word;
        w1_data <= m_merged;
        w2_word <= w1_word;
        w2_data <= w1_data;
        w3_data <= w2_data;
    end

    assign dump_data = w1_data;
    assign dump_data_valid = w1_dump;
    assign taken = w1_update;

    // Map banks, bank = track index bits 1:0
    svs_sram_512x32 u_bank0 (
        .clk0   (clk),
        .csb0   (w1_csb[0]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (w1_word),
        .din0   (w1_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (a_csb[0]),
        .addr1  (a_word),
        .dout1  (bank_data[0])
    );

    svs_sram_512x32 u_bank1 (
        .clk0   (clk),
        .csb0   (w1_csb[1]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (w1_word),
        .din0   (w1_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (a_csb[1]),
        .addr1  (a_word),
        .dout1  (bank_data[1])
    );

    svs_sram_512x32 u_bank2 (
        .clk0   (clk),
        .csb0   (w1_csb[2]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (w1_word),
        .din0   (w1_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (a_csb[2]),
        .addr1  (a_word),
        .dout1  (bank_data[2])
    );

    svs_sram_512x32 u_bank3 (
        .clk0   (clk),
        .csb0   (w1_csb[3]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (w1_word),
        .din0   (w1_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (a_csb[3]),
        .addr1  (a_word),
        .dout1  (bank_data[3])
    );

endmodule
