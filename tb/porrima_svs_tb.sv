// Porrima-SVS top-level testbench

`timescale 1ns/1ps

module porrima_svs_tb;

  localparam logic [31:0] ABORT_WORD = 32'hFF00_0000;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int HOST_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 131072;
  localparam int META_DEPTH = 4096;
  localparam real RESET_NS = 320.0;

  // servo writer
  localparam logic [47:0] SYNC_PATTERN = 48'h3B19_DC9D_3393;
  localparam int AMPLITUDE = 14;
  localparam int LEAD_WORDS = 64;

  // run control
  string test_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  bit keep_going = 0;
  bit verbose = 0;
  int failures = 0;
  bit reset_seen = 0;
  bit inhibit_watch = 0;

  // case conditions
  int fab_reset_line = -1;
  bit hold_until_final = 0;
  int dump_holds = 0;
  bit segments_running = 0;
  int gap_percent = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (at %0.1f ns)", message, $realtime);
    failures++;
    if (!keep_going) $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // clocks
  real period_a = 12.5;
  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_fab = 0;
  logic clk_scan = 0;
  longint cycles_a = 0;
  longint cycles_b = 0;
  longint cycles_fab = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_a)) period_a = 12.5;
    #3.137;
    forever begin
      clk_a = 1;
      #(period_a / 2.0);
      clk_a = 0;
      #(period_a / 2.0);
    end
  end

  // 7.8125 ns is not a whole number of picoseconds, so the half periods alternate
  initial begin
    #5.419;
    forever begin
      clk_b = 1;
      #7.812;
      clk_b = 0;
      #7.813;
    end
  end

  initial begin
    #11.071;
    forever begin
      clk_fab = 1;
      #10.0;
      clk_fab = 0;
      #10.0;
    end
  end

  initial begin
    #23.303;
    forever begin
      clk_scan = 1;
      #25.0;
      clk_scan = 0;
      #25.0;
    end
  end

  always @(posedge clk_a) cycles_a++;
  always @(posedge clk_b) cycles_b++;
  always @(posedge clk_fab) cycles_fab++;

  function automatic bit near_edge(realtime now);
    real half [4];
    real offset [4];
    real phase;
    half = '{period_a / 2.0, 7.8125, 10.0, 25.0};
    offset = '{3.137, 5.419, 11.071, 23.303};
    for (int i = 0; i < 4; i++) begin
      phase = (now - offset[i]) - half[i] * $floor((now - offset[i]) / half[i]);
      if (phase < 0.2 || half[i] - phase < 0.2) return 1;
    end
    return 0;
  endfunction

  task automatic wait_unaligned(real span_ns);
    #(($urandom % 100000) / 100000.0 * span_ns + 0.001);
    while (near_edge($realtime)) #0.137;
  endtask

  task automatic core_edge(bit format);
    if (format) @(posedge clk_b);
    else @(posedge clk_a);
  endtask

  task automatic core_fall(bit format);
    if (format) @(negedge clk_b);
    else @(negedge clk_a);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // design
  logic rst_core_n = 1;
  logic rst_fab_n = 1;
  logic [47:0] smp_data = '0;
  logic smp_valid = 0;
  wire wr_inhibit;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  porrima_svs dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_fab(clk_fab),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .wr_inhibit(wr_inhibit),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // resets
  int core_resets = 0;
  int fab_resets = 0;
  realtime core_reset_at = 0;
  realtime core_release_at = 0;
  realtime fab_reset_at = 0;
  bit inhibit_from_reset = 0;

  // The caller places the assertion. It never falls on a clock edge.
  task automatic pulse_reset(bit core, bit fab, real low_ns);
    while (near_edge($realtime)) #0.137;
    if (core) begin
      rst_core_n = 0;
      core_resets++;
      core_reset_at = $realtime;
    end
    if (fab) begin
      rst_fab_n = 0;
      fab_resets++;
      fab_reset_at = $realtime;
      s_axis_tvalid = 0;
    end
    if (core && inhibit_from_reset) begin
      #0.5;
      inhibit_watch = 1;
      #(low_ns - 0.5);
    end else begin
      #(low_ns);
    end
    while (near_edge($realtime)) #0.137;
    if (core) core_release_at = $realtime;
    rst_core_n = 1;
    rst_fab_n = 1;
    reset_seen = 1;
  endtask

  task automatic random_reset(bit core, bit fab);
    wait_unaligned(25.0);
    pulse_reset(core, fab, RESET_NS + ($urandom % 200));
  endtask

  // wr_inhibit must stay high from a core reset until the first mark
  always @(clk_a or clk_b or clk_fab) begin
    if (inhibit_watch && wr_inhibit !== 1'b1) fail("wr_inhibit low between rst_core_n and the first mark of the next scan");
  end

  always @(wr_inhibit) if (verbose) note($sformatf("wr_inhibit %b", wr_inhibit));

  // stream monitors, sampled at the falling edge and taken at the rising edge
  logic [31:0] m_data_q = '0;
  logic m_last_q = 0;
  bit m_stall_q = 0;
  int m_stall_epoch = 0;
  bit m_take = 0;
  int m_take_epoch = 0;
  logic [31:0] s_data_q = '0;
  logic s_last_q = 0;
  bit s_stall_q = 0;
  int s_stall_epoch = 0;

  always @(negedge clk_fab) begin
    if (m_stall_q && m_stall_epoch == fab_resets) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its handshake");
      else if (m_axis_tdata !== m_data_q || m_axis_tlast !== m_last_q) fail("m_axis_tdata or m_axis_tlast changed while stalled");
    end
    if (s_stall_q && s_stall_epoch == fab_resets) begin
      if (s_axis_tvalid !== 1'b1) fail("s_axis_tvalid fell before its handshake");
      else if (s_axis_tdata !== s_data_q || s_axis_tlast !== s_last_q) fail("s_axis_tdata or s_axis_tlast changed while stalled");
    end

    m_stall_q = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && rst_fab_n;
    m_stall_epoch = fab_resets;
    s_stall_q = s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && rst_fab_n;
    s_stall_epoch = fab_resets;
    m_data_q = m_axis_tdata;
    m_last_q = m_axis_tlast;
    s_data_q = s_axis_tdata;
    s_last_q = s_axis_tlast;
    m_take = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && rst_fab_n;
    m_take_epoch = fab_resets;

    // reset behaviour at the stream ports
    if (!rst_fab_n && s_axis_tready !== 1'b0) fail("s_axis_tready high in rst_fab_n");
    if (!rst_fab_n && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in rst_fab_n");

    if (reset_seen && rst_core_n && rst_fab_n && $isunknown({wr_inhibit, s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, scan_out}))
      fail("unknown value on an output after reset");
  end

  // s_axis handshakes, sampled 0.1 ns ahead of each rising clk_fab edge, where no reset edge falls
  realtime fab_edge_at = 0;
  int core_reset_edge = 0;
  int abandoned_beats = 0;

  // host that sees s_axis_tready through an 8 ns input path
  bit host_delayed = 0;
  logic tready_seen = 0;
  bit ready_seen = 0;

  always @(s_axis_tready) tready_seen <= #8.0 s_axis_tready;

  initial begin
    #10.971;
    forever begin
      check_fab_edge();
      check_host_view();
      #20.0;
    end
  end

  // s_axis_tready follows rst_core_n through the link's two synchronizer stages and its own register, so it may
  // still be high at the first three edges after the fall. A beat taken there is abandoned.
  function automatic void check_fab_edge();
    if (core_resets > 0 && core_reset_at > fab_edge_at) core_reset_edge = 1;
    else core_reset_edge++;
    if ((!rst_core_n || !rst_fab_n) && s_axis_tready === 1'b1) begin
      if (!rst_core_n && rst_fab_n && core_reset_edge <= 3) begin
        if (s_axis_tvalid === 1'b1) abandoned_beats++;
      end else if (rst_fab_n) begin
        fail($sformatf("s_axis_tready high at clk_fab edge %0d after rst_core_n fell, %0.1f ns after the fall", core_reset_edge,
                       $realtime + 0.1 - core_reset_at));
      end else begin
        fail($sformatf("s_axis_tready high at a clk_fab edge %0.1f ns after rst_fab_n fell", $realtime + 0.1 - fab_reset_at));
      end
    end
    fab_edge_at = $realtime + 0.1;
  endfunction

  // Host and block must agree on every beat.
  function automatic void check_host_view();
    ready_seen = tready_seen === 1'b1;
    if (host_delayed && s_axis_tvalid === 1'b1 && ready_seen != (s_axis_tready === 1'b1))
      fail($sformatf("with s_axis_tvalid high the host sees s_axis_tready %b 8 ns late and the port shows %b at this clk_fab edge, %0.1f ns after rst_core_n fell",
                     ready_seen, s_axis_tready, $realtime + 0.1 - core_reset_at));
  endfunction

  always @(posedge clk_fab) begin
    if (m_take && m_take_epoch == fab_resets && rst_fab_n) receive_beat(m_data_q, m_last_q);
    m_take = 0;
  end

  // packets out
  logic [31:0] open_packet [$];
  logic [31:0] rx_words [$];
  int rx_first [$];
  int rx_size [$];
  bit rx_cut [$];
  realtime rx_at [$];
  realtime open_at = 0;
  bit shown = 0;
  realtime shown_at = 0;
  int rx_type_count [256];
  int lost_open_packets = 0;
  bit compare_on = 0;
  bit cut_allowed = 0;

  // header waiting at the port
  always @(negedge clk_fab) begin
    if (!shown && open_packet.size() == 0 && m_axis_tvalid === 1'b1 && rst_fab_n) begin
      shown = 1;
      shown_at = $realtime;
    end
  end

  function automatic bit known_type(logic [7:0] kind);
    return kind inside {8'h81, 8'h82, 8'h83, 8'h84};
  endfunction

  function automatic void clear_received();
    rx_words.delete();
    rx_first.delete();
    rx_size.delete();
    rx_cut.delete();
    rx_at.delete();
    foreach (rx_type_count[i]) rx_type_count[i] = 0;
  endfunction

  // Each type has a fixed length or range of lengths.
  function automatic bit header_fits(logic [31:0] header);
    int length = int'(header[15:0]);
    if (header[23:16] != 0) return 0;
    case (header[31:24])
      8'h81: return length == 8;
      8'h82: return length >= 32 && length <= 2048 && length % 32 == 0;
      8'h83: return length == 256;
      default: return length >= 1 && length <= 512;
    endcase
  endfunction

  // A packet cut where its last word was due carries that word as ABORT without tlast, then a second ABORT.
  function automatic void receive_beat(logic [31:0] data, logic last);
    int length;
    if (open_packet.size() == 0) begin
      if (data == ABORT_WORD) begin
        fail("ABORT word with no packet open");
        return;
      end
      if (!known_type(data[31:24])) begin
        fail($sformatf("m_axis packet starts with %08h, which is no packet header", data));
        return;
      end
      if (!header_fits(data)) fail($sformatf("packet header %08h gives a length that its type does not allow", data));
      open_at = $realtime;
    end else begin
      length = int'(open_packet[0][15:0]);
      if (open_packet.size() > length + 1 ||
          (open_packet.size() == length + 1 && !(open_packet[length] == ABORT_WORD && data == ABORT_WORD && last)))
        fail($sformatf("packet %08h carries more words than its header gives", open_packet[0]));
    end
    open_packet.push_back(data);
    if (last) close_packet();
  endfunction

  // A cut packet must have been open or waiting at the port while rst_core_n was low.
  function automatic bit core_reset_in_packet();
    if (core_resets == 0) return 0;
    return rst_core_n !== 1'b1 || core_reset_at >= shown_at || core_release_at >= shown_at;
  endfunction

  function automatic void close_packet();
    int size = open_packet.size();
    logic [31:0] header = open_packet[0];
    int length = int'(header[15:0]);
    bit cut = size - 1 != length;
    if (cut && open_packet[size - 1] != ABORT_WORD)
      fail($sformatf("packet %08h ends after %0d payload words, its header gives %0d, and its last word is not ABORT", header,
                     size - 1, length));
    else if (cut && !core_reset_in_packet())
      fail($sformatf("packet %08h cut after %0d of %0d payload words with no rst_core_n applied", header, size - 1, length));
    rx_first.push_back(rx_words.size());
    rx_size.push_back(size);
    rx_cut.push_back(cut);
    rx_at.push_back(open_at);
    foreach (open_packet[i]) rx_words.push_back(open_packet[i]);
    rx_type_count[header[31:24]]++;
    if (verbose)
      note($sformatf("m_axis %s packet %08h, %0d words%s, then %08h %08h", packet_name(header[31:24]), header, size,
                     cut ? " cut" : "", size > 1 ? open_packet[1] : 0, size > 2 ? open_packet[2] : 0));
    open_packet.delete();
    shown = 0;
    if (cut) begin
      if (compare_on && !cut_allowed) fail($sformatf("packet %08h cut by ABORT in a compared run", header));
    end else if (compare_on) begin
      compare_packet(rx_first.size() - 1);
    end
  endfunction

  // rst_fab_n drops a packet in progress, and the next one starts with a header
  always @(negedge rst_fab_n) begin
    shown = 0;
    if (open_packet.size() != 0) begin
      lost_open_packets++;
      if (compare_on) fail($sformatf("packet %08h cut by rst_fab_n in a compared run", open_packet[0]));
      open_packet.delete();
    end
  end

  function automatic int find_packet(logic [7:0] kind, int ordinal);
    int seen = 0;
    foreach (rx_first[p]) begin
      if (rx_words[rx_first[p]][31:24] == kind) begin
        if (seen == ordinal) return p;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int find_whole(logic [7:0] kind, int ordinal);
    for (int p = find_packet(kind, ordinal); p >= 0 && p < rx_first.size(); p++)
      if (rx_words[rx_first[p]][31:24] == kind && !rx_cut[p]) return p;
    return -1;
  endfunction

  task automatic wait_answer(logic [7:0] kind, int ordinal, output int packet_index);
    longint limit = cycles_fab + 10000;
    packet_index = -1;
    while (packet_index < 0 && cycles_fab < limit) begin
      @(posedge clk_fab);
      packet_index = find_whole(kind, ordinal);
    end
  endtask

  // case files
  logic [47:0] sample_mem [SAMPLE_DEPTH];
  logic [40:0] host_mem [HOST_DEPTH];
  logic [36:0] expect_mem [EXPECT_DEPTH];
  logic [31:0] meta_mem [META_DEPTH];
  int host_lines;
  int expect_lines;
  int segments;
  int segment_first [15];
  int segment_count [15];
  bit segment_format [15];
  int segment_settle [15];
  int final_settle;
  bit unmatched_line [int];
  int case_host_updates;
  int case_classifier_updates;
  int case_words;
  int expect_first [$];
  int expect_size [$];
  logic [7:0] expect_type [$];
  int expect_next [256];
  int expect_matched;
  string case_name = "";

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string folder = {case_root, "/", name, "/"};
    int index;
    int unmatched;
    int halves;
    foreach (sample_mem[i]) sample_mem[i] = '0;
    foreach (host_mem[i]) host_mem[i] = {1'b1, 40'h0};
    foreach (expect_mem[i]) expect_mem[i] = {1'b1, 36'h0};
    foreach (meta_mem[i]) meta_mem[i] = '0;
    foreach (segment_first[k]) begin
      segment_first[k] = 0;
      segment_count[k] = 0;
      segment_format[k] = 0;
      segment_settle[k] = 0;
    end
    unmatched_line.delete();
    case_name = name;

    if (!file_exists({folder, "samples.hex"}) || !file_exists({folder, "host.hex"}) ||
        !file_exists({folder, "expected.hex"}) || !file_exists({folder, "meta.hex"})) begin
      fail({"case ", name, " is missing or incomplete in ", case_root});
      return 0;
    end
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "host.hex"}, host_mem);
    $readmemh({folder, "expected.hex"}, expect_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);

    host_lines = 0;
    while (host_lines < HOST_DEPTH && !host_mem[host_lines][40]) host_lines++;
    expect_lines = 0;
    while (expect_lines < EXPECT_DEPTH && !expect_mem[expect_lines][36]) expect_lines++;

    // meta
    segments = meta_mem[0];
    if (segments < 1 || segments > 15) begin
      fail($sformatf("case %s gives %0d segments", name, segments));
      return 0;
    end
    case_words = 0;
    for (int k = 0; k < segments; k++) begin
      segment_first[k] = meta_mem[1 + 4 * k];
      segment_count[k] = meta_mem[2 + 4 * k];
      segment_format[k] = meta_mem[3 + 4 * k][0];
      segment_settle[k] = meta_mem[4 + 4 * k];
      case_words += segment_count[k];
    end
    index = 1 + 4 * segments;
    final_settle = meta_mem[index];
    unmatched = meta_mem[index + 1];
    for (int u = 0; u < unmatched; u++) unmatched_line[meta_mem[index + 2 + u]] = 1;
    case_host_updates = meta_mem[index + 2 + unmatched];
    case_classifier_updates = meta_mem[index + 3 + unmatched];

    // expected packets
    expect_first.delete();
    expect_size.delete();
    expect_type.delete();
    index = 0;
    while (index < expect_lines) begin
      int first = index;
      while (index < expect_lines && !expect_mem[index][32]) index++;
      index++;
      expect_first.push_back(first);
      expect_size.push_back(index - first);
      expect_type.push_back(expect_mem[first][31:24]);
    end
    if (index != expect_lines) begin
      fail({"expected.hex of ", name, " ends inside a packet"});
      return 0;
    end

    // the MAP_UPDATE count of the meta must agree with host.hex
    halves = 0;
    index = 0;
    while (index < host_lines) begin
      bit update = host_mem[index][31:24] == 8'h06;
      index++;
      while (index < host_lines && !host_mem[index - 1][32]) begin
        if (update) halves += int'(host_mem[index][15]) + int'(host_mem[index][31]);
        index++;
      end
    end
    if (halves != case_host_updates) begin
      fail($sformatf("case %s: host.hex holds %0d map updates, meta.hex gives %0d", name, halves, case_host_updates));
      return 0;
    end
    note($sformatf("case %s: %0d segments, %0d sample words, %0d host beats, %0d expected packets", name, segments,
                   case_words, host_lines, expect_first.size()));
    return 1;
  endfunction

  function automatic string packet_name(logic [7:0] kind);
    case (kind)
      8'h81: return "STATUS";
      8'h82: return "MAP_DUMP";
      8'h83: return "HIST_DUMP";
      8'h84: return "REWRITE_LIST";
      default: return $sformatf("type %02h", kind);
    endcase
  endfunction

  function automatic void compare_packet(int packet);
    int first = rx_first[packet];
    int size = rx_size[packet];
    logic [7:0] kind = rx_words[first][31:24];
    int ordinal = 0;
    int index = expect_next[kind];
    while (index < expect_first.size() && expect_type[index] != kind) index++;
    for (int i = 0; i < index && i < expect_first.size(); i++) if (expect_type[i] == kind) ordinal++;
    if (index >= expect_first.size()) begin
      fail($sformatf("case %s: %s packet beyond those expected", case_name, packet_name(kind)));
      return;
    end
    expect_next[kind] = index + 1;
    for (int i = 0; i < size && i < expect_size[index]; i++) begin
      logic [31:0] want = expect_mem[expect_first[index] + i][31:0];
      if (rx_words[first + i] !== want) begin
        string where = (kind == 8'h82 && i > 0) ? $sformatf(" (track %0d of the dump, word %0d)", (i - 1) / 32, (i - 1) % 32) : "";
        fail($sformatf("case %s: %s packet %0d word %0d is %08h, expected %08h%s", case_name, packet_name(kind), ordinal, i,
                       rx_words[first + i], want, where));
        return;
      end
    end
    if (size != expect_size[index]) begin
      fail($sformatf("case %s: %s packet %0d has %0d words, expected %0d", case_name, packet_name(kind), ordinal, size,
                     expect_size[index]));
      return;
    end
    expect_matched++;
  endfunction

  // s_axis driver
  logic [31:0] packet [$];
  bit tx_busy = 0;
  logic [7:0] tx_opcode = '0;
  int tx_beat = 0;
  realtime tx_taken_at = 0;

  // throughput window over the MAP_UPDATE burst
  bit measure_on = 0;
  int burst_payload = 0;
  int burst_beats = 0;
  int burst_halves = 0;
  bit window_open = 0;
  longint window_start_core = 0;
  longint window_end_core = 0;
  int window_start_halves = 0;
  int window_end_halves = 0;
  int window_start_words = 0;
  int window_end_words = 0;
  bit window_start_format = 0;
  bit window_end_format = 0;
  int words_driven = 0;
  bit core_format = 0;

  always @(negedge rst_fab_n) s_axis_tvalid = 0;

  // Called at a rising clk_fab edge plus 1 ns, and returns at the same point of the handshake cycle.
  task automatic send_beat(logic [31:0] data, logic last, output bit ok);
    int epoch = fab_resets;
    bit ready;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1;
    forever begin
      @(negedge clk_fab);
      ready = s_axis_tready === 1'b1;
      if (measure_on && !ready && tx_opcode == 8'h06 && tx_beat > 0) measure_point();
      @(posedge clk_fab);
      if (fab_resets != epoch || !rst_fab_n) begin
        ok = 0;
        #1;
        s_axis_tvalid = 0;
        return;
      end
      if (ready) break;
    end
    ok = 1;
    tx_taken_at = $realtime;
    if (tx_opcode == 8'h06 && tx_beat > 0) begin
      burst_beats++;
      burst_halves += int'(data[15]) + int'(data[31]);
    end
    #1;
  endtask

  task automatic send_packet(output bit ok);
    logic [31:0] words [$];
    wait (!tx_busy);
    tx_busy = 1;
    words = packet;
    @(posedge clk_fab);
    #1;
    tx_opcode = words[0][31:24];
    ok = 1;
    for (int i = 0; i < words.size() && ok; i++) begin
      tx_beat = i;
      send_beat(words[i], i == words.size() - 1, ok);
    end
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    tx_opcode = '0;
    tx_busy = 0;
  endtask

  task automatic send(logic [31:0] words [$]);
    bit ok;
    wait (!tx_busy);
    packet = words;
    send_packet(ok);
    if (!ok) fail("a bench packet was cut by rst_fab_n where none was planned");
  endtask

  // Called at a rising clk_fab edge plus 1 ns, and returns at the same point. A beat not taken stays offered.
  task automatic offer_beat(logic [31:0] data, logic last, int patience, output bit taken);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1;
    taken = 0;
    for (int cycle = 0; cycle < patience && !taken; cycle++) begin
      #18.9;
      taken = (host_delayed ? tready_seen : s_axis_tready) === 1'b1 && rst_fab_n;
      @(posedge clk_fab);
      #1;
    end
    if (taken) begin
      tx_taken_at = $realtime - 1.0;
      s_axis_tvalid = 0;
      s_axis_tlast = 0;
    end
  endtask

  task automatic send_two(logic [31:0] first, logic [31:0] second, int gap);
    bit taken;
    @(posedge clk_fab);
    #1;
    offer_beat(first, 1, 1000, taken);
    repeat (gap) @(posedge clk_fab);
    if (gap > 0) #1;
    if (taken) offer_beat(second, 1, 1000, taken);
    if (!taken) fail($sformatf("s_axis stalled in the pair %08h, %08h", first, second));
  endtask

  function automatic void measure_point();
    longint core = core_format ? cycles_b : cycles_a;
    if (burst_beats < burst_payload / 8 || burst_beats > burst_payload * 7 / 8) return;
    if (!window_open) begin
      window_open = 1;
      window_start_core = core;
      window_start_halves = burst_halves;
      window_start_words = words_driven;
      window_start_format = core_format;
    end
    window_end_core = core;
    window_end_halves = burst_halves;
    window_end_words = words_driven;
    window_end_format = core_format;
  endfunction

  // m_axis_tready
  int ready_percent = 100;
  bit ready_hold = 0;

  always @(posedge clk_fab) begin
    #1;
    m_axis_tready = !ready_hold && ($urandom % 100 < ready_percent);
  end

  // case runner
  bit phase_released [16];
  bit host_done = 0;
  int inhibit_worst = -1;
  int inhibit_counted = 0;
  int inhibit_skipped = 0;

  int host_line = 0;

  task automatic host_case_sender();
    int line = 0;
    bit ok;
    while (line < host_lines) begin
      int phase = host_mem[line][39:36];
      host_line = line;
      wait (phase_released[phase]);
      packet.delete();
      do begin
        packet.push_back(host_mem[line][31:0]);
        line++;
      end while (!host_mem[line - 1][32] && line < host_lines);
      send_packet(ok);
      if (!ok) fail({"case ", case_name, ": a host packet was cut by rst_fab_n"});
    end
    host_done = 1;
  endtask

  // Counts cycles of the segment clock from the port cycle of the window's last word to wr_inhibit high at the port.
  task automatic track_inhibit(bit format, int line);
    int cycles = 0;
    if (wr_inhibit) begin
      inhibit_skipped++;
      return;
    end
    repeat (40) begin
      core_edge(format);
      cycles++;
      core_fall(format);
      if (wr_inhibit === 1'b1) begin
        inhibit_counted++;
        if (cycles > inhibit_worst) inhibit_worst = cycles;
        if (cycles > 10) fail($sformatf("wr_inhibit rose %0d cycles after the unmatched window ending at sample line %0d", cycles, line));
        return;
      end
    end
    fail($sformatf("wr_inhibit did not rise after the unmatched window ending at sample line %0d", line));
  endtask

  // Words with smp_valid low carry garbage and must change nothing.
  task automatic sample_gaps(bit format);
    while ($urandom % 100 < gap_percent) begin
      core_edge(format);
      #1;
      smp_valid = 0;
      smp_data = {$urandom, $urandom};
    end
  endtask

  task automatic drive_case_words(int first, int count, bit format);
    for (int i = 0; i < count; i++) begin
      if (i > 0) sample_gaps(format);
      core_edge(format);
      #1;
      smp_data = sample_mem[first + i];
      smp_valid = 1;
      words_driven++;
      if (unmatched_line.exists(first + i)) begin
        automatic int line = first + i;
        automatic bit clock = format;
        fork
          track_inhibit(clock, line);
        join_none
      end
      if (fab_reset_line == first + i) begin
        fork
          fab_reset_in_segment();
        join_none
      end
    end
  endtask

  task automatic fab_reset_in_segment();
    wait (!tx_busy && open_packet.size() == 0 && m_axis_tvalid !== 1'b1);
    note("rst_fab_n alone in mid-scan");
    random_reset(0, 1);
  endtask

  task automatic hold_dumps();
    while (dump_holds > 0) begin
      @(negedge clk_fab);
      if (segments_running && m_axis_tvalid === 1'b1 && m_axis_tdata[31:24] == 8'h82 && open_packet.size() == 0) begin
        note("m_axis_tready held low for 3000 cycles at a dump header");
        ready_hold = 1;
        fab_cycles(3000);
        ready_hold = 0;
        dump_holds--;
      end
    end
  endtask

  task automatic run_case(string name, bit with_reset);
    bit last_format;
    longint limit;
    if (!load_case(name)) return;
    clear_received();
    foreach (expect_next[i]) expect_next[i] = 0;
    expect_matched = 0;
    foreach (phase_released[p]) phase_released[p] = 0;
    host_done = 0;
    words_driven = 0;
    burst_beats = 0;
    burst_halves = 0;
    burst_payload = 0;
    window_open = 0;
    for (int line = 0; line < host_lines; line++)
      if (host_mem[line][31:24] == 8'h06 && (line == 0 || host_mem[line - 1][32]))
        for (int i = line + 1; i < host_lines && (i == line + 1 || !host_mem[i - 1][32]); i++) burst_payload++;

    if (fab_reset_line == -2) fab_reset_line = segment_first[0] + segment_count[0] / 2;
    if (hold_until_final) ready_hold = 1;
    if (with_reset) random_reset(1, 1);
    compare_on = 1;
    fork
      host_case_sender();
    join_none

    segments_running = 1;
    for (int k = 0; k < segments; k++) begin
      phase_released[k] = 1;
      core_format = segment_format[k];
      repeat (segment_settle[k]) core_edge(segment_format[k]);
      drive_case_words(segment_first[k], segment_count[k], segment_format[k]);
      if (k == segments - 1 || segment_settle[k + 1] != 0) begin
        core_edge(segment_format[k]);
        #1;
        smp_valid = 0;
      end
    end
    segments_running = 0;
    last_format = segment_format[segments - 1];
    repeat (final_settle) core_edge(last_format);
    ready_hold = 0;
    phase_released[15] = 1;

    limit = cycles_fab + 50000;
    while ((!host_done || expect_matched < expect_first.size()) && cycles_fab < limit) @(posedge clk_fab);
    if (!host_done)
      fail($sformatf("case %s: s_axis stalled in the packet at host.hex line %0d, beat %0d", name, host_line + 1, tx_beat));
    if (expect_matched < expect_first.size())
      fail($sformatf("case %s: %0d of %0d expected packets arrived", name, expect_matched, expect_first.size()));
    fab_cycles(500);
    compare_on = 0;
    note($sformatf("case %s: %0d packets equal to the model", name, expect_matched));
  endtask

  // servo writer
  int sync_len = 32;
  int servo_wedge_words = 48;
  int servo_marks = 0;
  int servo_track = 0;
  bit servo_alternate = 0;
  int servo_word = -1;
  bit servo_stop = 0;
  bit servo_running = 0;
  realtime first_mark_at = 0;

  function automatic logic [15:0] gray(int value);
    return 16'(value) ^ (16'(value) >> 1);
  endfunction

  function automatic int servo_track_of(int wedge);
    return servo_alternate ? servo_track + 2 * (wedge / 512) + wedge % 2 : servo_track;
  endfunction

  function automatic int servo_sample(int raw);
    int start = 8 * LEAD_WORDS + 3 - sync_len;
    int wedge;
    int offset;
    logic [24:0] field;
    logic [15:0] sector_gray;
    if (raw < start) return 0;
    wedge = (raw - start) / (8 * servo_wedge_words);
    offset = (raw - start) % (8 * servo_wedge_words);
    if (wedge >= servo_marks) return 0;
    if (offset < sync_len) return SYNC_PATTERN[offset] ? AMPLITUDE : -AMPLITUDE;
    offset -= sync_len;
    if (offset >= 100) return 0;
    sector_gray = gray(wedge % 512);
    field = {gray(servo_track_of(wedge)), sector_gray[8:0]};
    return (field[24 - offset / 4] ^ (offset % 4 >= 2)) ? AMPLITUDE : -AMPLITUDE;
  endfunction

  function automatic logic [47:0] servo_sample_word(int word);
    logic [47:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      int value = servo_sample(8 * word + lane);
      data[6 * lane +: 6] = 6'(value);
    end
    return data;
  endfunction

  // Words 64 + 8n hold wedge n's mark, which ends on lane 3.
  task automatic drive_servo(bit format, int words);
    for (int word = 0; word < words && !servo_stop; word++) begin
      if (word > 0) sample_gaps(format);
      core_edge(format);
      #1;
      smp_data = servo_sample_word(word);
      smp_valid = 1;
      servo_word = word;
      if (word == LEAD_WORDS) first_mark_at = $realtime;
    end
    core_edge(format);
    #1;
    smp_valid = 0;
    servo_running = 0;
  endtask

  task automatic start_servo(bit format, int words);
    servo_word = -1;
    servo_running = 1;
    fork
      drive_servo(format, words);
    join_none
  endtask

  function automatic int servo_scan_words(int wedges);
    return LEAD_WORDS + wedges * servo_wedge_words + servo_wedge_words;
  endfunction

  // commands
  logic [31:0] status [8];

  task automatic read_status();
    int count_before = rx_type_count[8'h81];
    int packet_index;
    send('{32'h0900_0000});
    wait_answer(8'h81, count_before, packet_index);
    if (packet_index < 0) begin
      fail("no STATUS answer");
      return;
    end
    for (int i = 0; i < 8; i++) status[i] = rx_words[rx_first[packet_index] + 1 + i];
  endtask

  task automatic set_register(logic [7:0] address, logic [31:0] value);
    send('{32'h0100_0000 | 32'(address), value});
  endtask

  task automatic write_table();
    logic [31:0] words [$];
    words.push_back(32'h0200_0000);
    repeat (16) words.push_back(32'h0000_00FF);
    words.push_back(SYNC_PATTERN[31:0]);
    words.push_back({16'h0, SYNC_PATTERN[47:32]});
    send(words);
  endtask

  // Every matched wedge of the servo writer grades bad, since AMP_BAD is 255 in every zone.
  task automatic setup_scans(int wedge_words);
    read_status();
    sync_len = status[7][29:24];
    if (sync_len < 24 || sync_len > 48) fail($sformatf("STATUS gives SYNC_LEN %0d", sync_len));
    servo_wedge_words = wedge_words;
    set_register(8'h01, 32'(5 * AMPLITUDE * sync_len / 4));
    set_register(8'h02, 32'(wedge_words));
    write_table();
  endtask

  task automatic wait_scan(bit running);
    for (int poll = 0; poll < 200; poll++) begin
      read_status();
      if (status[0][0] == running) return;
      fab_cycles(50);
    end
    fail(running ? "the scan did not start" : "the scan did not end");
  endtask

  task automatic start_scan(int wedges);
    send('{32'h0400_0000 | 32'(wedges)});
  endtask

  task automatic wait_idle_output(int quiet);
    int calm = 0;
    longint limit = cycles_fab + 100000;
    while (calm < quiet && cycles_fab < limit) begin
      @(posedge clk_fab);
      calm = (m_axis_tvalid === 1'b1 || open_packet.size() != 0) ? 0 : calm + 1;
    end
    if (calm < quiet) fail("m_axis did not go quiet");
  endtask

  // map shadow for the directed tests
  logic [1:0] shadow [64][512];

  function automatic void clear_shadow();
    foreach (shadow[t, s]) shadow[t][s] = 0;
  endfunction

  function automatic logic [15:0] update_half(int track, int sector);
    return {1'b1, 6'(track), 9'(sector)};
  endfunction

  task automatic dump_map(int first, int count, output int packet_index);
    int count_before = rx_type_count[8'h82];
    send('{32'h0700_0000 | (32'(count - 1) << 8) | 32'(first)});
    wait_answer(8'h82, count_before, packet_index);
    if (packet_index < 0) fail("no MAP_DUMP answer");
  endtask

  task automatic check_map(int first, int count, string when);
    int packet_index;
    dump_map(first, count, packet_index);
    if (packet_index < 0) return;
    for (int t = 0; t < count; t++) begin
      for (int w = 0; w < 32; w++) begin
        logic [31:0] want;
        logic [31:0] got = rx_words[rx_first[packet_index] + 1 + 32 * t + w];
        for (int i = 0; i < 16; i++) want[2 * i +: 2] = shadow[first + t][16 * w + i];
        if (got !== want) begin
          fail($sformatf("%s: map track %0d word %0d is %08h, expected %08h", when, first + t, w, got, want));
          return;
        end
      end
    end
  endtask

  task automatic check_fresh_status(string when);
    read_status();
    if ((status[0] & ~32'h8) != 32'h10 || status[1] != 0 || status[2] != 0 || status[3] != 0 || status[4] != 0 ||
        status[5] != 0 || status[6] != 0 || status[7] != ((32'(sync_len) << 24) | 32'h0008_2200))
      fail($sformatf("%s: STATUS %08h %08h %08h %08h %08h %08h %08h %08h is not the reset state", when, status[0], status[1],
                     status[2], status[3], status[4], status[5], status[6], status[7]));
  endtask

  // directed runs
  task automatic run_workload();
    longint cycles;
    int host;
    real classifier;
    real rate;
    measure_on = 1;
    run_case("workload", 1);
    measure_on = 0;

    // The window runs between two stalls of the burst, so the skid buffer and the command FIFO are full at both
    // ends and the beats taken in between equal the updates the core drew. Wedges are not visible at the ports,
    // so the classifier's share is the case's classifier updates spread over its sample words.
    if (!window_open || window_end_core <= window_start_core) begin
      fail("the MAP_UPDATE burst never held s_axis_tready low, so the map throughput was not measured");
      return;
    end
    if (window_start_format != window_end_format) fail("the core format changed inside the throughput window");
    cycles = window_end_core - window_start_core;
    host = window_end_halves - window_start_halves;
    classifier = real'(case_classifier_updates) * (window_end_words - window_start_words) / case_words;
    rate = (host + classifier) / cycles;
    note($sformatf("throughput window: %0d core cycles, %0d host updates, %0.1f classifier updates", cycles, host, classifier));
    $display("FIGURE map_updates_per_cycle %0.4f", rate);
    if (rate < 0.99) fail($sformatf("the map took %0.4f updates a cycle under a saturated MAP_UPDATE burst", rate));

    if (inhibit_counted == 0) fail("no unmatched window found wr_inhibit low, so its latency was not measured");
    else $display("FIGURE inhibit_latency_cycles %0d", inhibit_worst);
    note($sformatf("wr_inhibit latency measured on %0d windows, %0d found it already high", inhibit_counted, inhibit_skipped));
  endtask

  task automatic run_backpressure();
    ready_percent = 60;
    dump_holds = 1;
    fork
      hold_dumps();
    join_none
    run_case("backpressure", 1);
    if (dump_holds != 0) fail("no dump started during the scan, so m_axis_tready was never held off");
    dump_holds = 0;
    ready_percent = 100;
  endtask

  task automatic run_errors();
    run_case("errors", 1);
    hold_until_final = 1;
    run_case("errors_lists", 1);
    run_case("drop_count", 1);
    hold_until_final = 0;
  endtask

  // rst_fab_n in a format B scan, wr_inhibit through rst_core_n, FORMAT B after rst_fab_n
  task automatic run_reset_scan();
    int resets_before;
    int list_index;

    resets_before = fab_resets;
    fab_reset_line = -2;
    run_case("fab_reset_scan_b", 1);
    fab_reset_line = -1;
    if (fab_resets == resets_before + 1) fail("rst_fab_n was not pulsed during the format B scan");

    // wr_inhibit through rst_core_n in mid-scan
    random_reset(1, 1);
    clear_received();
    setup_scans(48);
    servo_track = 20;
    servo_alternate = 0;
    servo_marks = 20;
    start_scan(20);
    wait_scan(1);
    start_servo(0, servo_scan_words(20));
    wait (servo_word >= LEAD_WORDS + 16);
    if (wr_inhibit !== 1'b0) fail("wr_inhibit still high 16 words after the first mark of a scan");
    wait (servo_word >= LEAD_WORDS + 10 * servo_wedge_words);
    inhibit_from_reset = 1;
    random_reset(1, 0);
    inhibit_from_reset = 0;
    servo_stop = 1;
    wait (!servo_running);
    servo_stop = 0;

    setup_scans(48);
    if (!status[0][4]) fail("STATUS shows wr_inhibit low after rst_core_n");
    servo_marks = 5;
    start_scan(5);
    wait_scan(1);
    start_servo(0, servo_scan_words(5));
    wait (servo_word >= LEAD_WORDS);
    inhibit_watch = 0;
    wait (servo_word >= LEAD_WORDS + 16);
    if (wr_inhibit !== 1'b0) fail("wr_inhibit not cleared by the first mark after rst_core_n");
    wait (!servo_running);
    wait_scan(0);
    if (status[1] != 5 || status[2] != 0) fail($sformatf("scan after rst_core_n: %0d records, %0d unmatched, expected 5 and 0", status[1], status[2]));
    clear_shadow();
    for (int s = 0; s < 5; s++) shadow[20][s] = 2;

    // FORMAT B and START in the first cycle after rst_fab_n alone
    servo_track = 16;
    servo_marks = 8;
    wait_idle_output(100);
    random_reset(0, 1);
    send('{32'h0300_0001});
    start_scan(8);
    read_status();
    if (!status[0][1] || !status[0][0]) fail($sformatf("FORMAT B and START after rst_fab_n alone: status word 0 is %08h", status[0]));
    drive_servo(1, servo_scan_words(8));
    wait_scan(0);
    if (!status[0][1] || status[1] != 8 || status[2] != 0)
      fail($sformatf("format B scan after rst_fab_n: status %08h, %0d records, %0d unmatched", status[0], status[1], status[2]));
    for (int s = 0; s < 8; s++) shadow[16][s] = 2;
    check_map(16, 5, "format B scan after rst_fab_n");
    list_index = find_packet(8'h84, rx_type_count[8'h84] - 1);
    if (list_index < 0 || rx_size[list_index] != 2 || rx_words[rx_first[list_index] + 1] != 32'h0E00_2000)
      fail("the format B scan did not give the one rewrite entry of its run of 8");
    send('{32'h0300_0000});
    read_status();
    if (status[0][1]) fail("FORMAT A did not return the core to format A");

    wait_idle_output(100);
    random_reset(1, 0);
    run_case("post_reset", 0);
  endtask

  task automatic fill_tracks(int first, int count, int grade);
    logic [31:0] words [$];
    words.push_back(32'h0600_0100 | 32'(grade));
    for (int t = first; t < first + count; t++)
      for (int s = 0; s < 512; s += 2) begin
        words.push_back({update_half(t, s + 1), update_half(t, s)});
        shadow[t][s] = 2'(grade);
        shadow[t][s + 1] = 2'(grade);
      end
    send(words);
  endtask

  // Starts a dump of all 64 tracks and asserts a reset once 300 words are out.
  int cut_dump = 0;

  task automatic reset_in_dump(bit core, bit fab);
    int count_before = rx_type_count[8'h82];
    int lost_before = lost_open_packets;
    ready_percent = 50;
    send('{32'h0700_3F00});
    wait (open_packet.size() >= 300);
    random_reset(core, fab);
    ready_percent = 100;
    if (fab && lost_open_packets != lost_before + 1) fail("the dump was not in progress at rst_fab_n");
    cut_dump = count_before;
  endtask

  task automatic check_cut_dump();
    longint limit = cycles_fab + 2000;
    int dump;
    while (rx_type_count[8'h82] <= cut_dump && cycles_fab < limit) @(posedge clk_fab);
    dump = find_packet(8'h82, cut_dump);
    if (dump < 0) fail("the dump in progress at rst_core_n never closed");
    else if (!rx_cut[dump]) fail("the dump in progress at rst_core_n ended whole, with tlast at its header's length");
  endtask

  function automatic void update_packet(int count);
    packet.delete();
    packet.push_back(32'h0600_0101);
    for (int i = 0; i < count; i++) packet.push_back({update_half(8 + (2 * i + 1) / 512, (2 * i + 1) % 512), update_half(8 + 2 * i / 512, 2 * i % 512)});
  endfunction

  // resets in mid-dump and mid-MAP_UPDATE, and the first packets after each reset
  task automatic run_reset_packets();
    bit ok;
    int taken;

    random_reset(1, 1);
    clear_received();
    read_status();
    sync_len = status[7][29:24];
    clear_shadow();
    fill_tracks(0, 4, 2);
    check_map(0, 4, "map filled with grade 2");

    // rst_core_n alone in mid-dump
    reset_in_dump(1, 0);
    send('{32'h0600_0101, {16'h0, update_half(0, 5)}});
    check_cut_dump();
    clear_shadow();
    shadow[0][5] = 1;
    check_map(0, 2, "MAP_UPDATE and MAP_DUMP right behind rst_core_n");
    read_status();
    if (status[4] != 1 || status[0][2] || status[6] != 0)
      fail($sformatf("after rst_core_n: %0d updates taken, status %08h, errors %08h", status[4], status[0], status[6]));
    start_scan(1);
    read_status();
    if (status[0][0] || status[6] != 32'h0100_0000) fail("a START right after rst_core_n without a table was not rejected");

    // rst_fab_n alone in mid-dump
    fill_tracks(0, 4, 2);
    reset_in_dump(0, 1);
    read_status();
    if (status[4] != 2049 || status[6] != 32'h0100_0000)
      fail($sformatf("after rst_fab_n: %0d updates taken (expected 2049), errors %08h", status[4], status[6]));
    check_map(0, 64, "map after rst_fab_n alone in mid-dump");

    // rst_core_n alone in mid-MAP_UPDATE, the rest of the packet is sent and must be discarded
    update_packet(600);
    fork
      send_packet(ok);
    join_none
    wait (tx_opcode == 8'h06 && tx_beat >= 200);
    random_reset(1, 0);
    wait (!tx_busy);
    read_status();
    if (status[4] != 0 || status[6] != 0)
      fail($sformatf("MAP_UPDATE cut by rst_core_n: %0d updates taken, errors %08h after the reset", status[4], status[6]));
    clear_shadow();
    check_map(8, 3, "map after a MAP_UPDATE cut by rst_core_n");

    // rst_fab_n alone in mid-MAP_UPDATE, the updates taken must be a prefix of the packet
    burst_halves = 0;
    update_packet(600);
    fork
      send_packet(ok);
    join_none
    wait (tx_opcode == 8'h06 && tx_beat >= 200);
    random_reset(0, 1);
    wait (!tx_busy);
    read_status();
    taken = status[4];
    if (status[6] != 0) fail($sformatf("MAP_UPDATE cut by rst_fab_n counted errors %08h", status[6]));
    if (taken > burst_halves) fail($sformatf("%0d updates taken from %0d sent before rst_fab_n", taken, burst_halves));
    for (int i = 0; i < taken; i++) shadow[8 + i / 512][i % 512] = 1;
    check_map(8, 3, "map after a MAP_UPDATE cut by rst_fab_n");

    // rst_core_n alone between packets
    wait_idle_output(50);
    random_reset(1, 0);
    check_fresh_status("STATUS right after rst_core_n between packets");
    run_case("post_reset", 0);
  endtask

  // Entry of servo wedge k: a rewrite of length 1 on track servo_track + 2 (k / 512) + k % 2 at sector k % 512.
  task automatic check_lists(bit fab, int generated);
    bit seen [int];
    int received = 0;
    int last = -1;
    int gaps = 0;
    int dropped = 0;
    int lost = 0;
    if (fab) begin
      read_status();
      dropped = status[5][15:0];
      lost = status[5][31:16];
    end
    foreach (rx_first[p]) begin
      int first = rx_first[p];
      if (rx_words[first][31:24] != 8'h84 || rx_cut[p]) continue;
      for (int j = 1; j < rx_size[p]; j++) begin
        logic [31:0] entry = rx_words[first + j];
        int relative = int'(entry[24:9]) - servo_track;
        int wedge = 512 * (relative / 2) + int'(entry[8:0]);
        if (entry[31:25] != 0 || relative < 0 || wedge % 2 != relative % 2 || wedge >= generated) begin
          fail($sformatf("rewrite entry %08h belongs to no wedge of the scan", entry));
          return;
        end
        if (seen.exists(wedge)) begin
          fail($sformatf("rewrite entry of wedge %0d repeated", wedge));
          return;
        end
        if (wedge <= last || (j > 1 && wedge != last + 1)) begin
          fail($sformatf("rewrite entry of wedge %0d out of order after wedge %0d", wedge, last));
          return;
        end
        seen[wedge] = 1;
        last = wedge;
        received++;
      end
    end
    for (int k = 0; k < generated; k++) if (!seen.exists(k) && (k == 0 || seen.exists(k - 1))) gaps++;
    note($sformatf("rewrite entries: %0d generated, %0d received, %0d dropped, %0d lists lost, %0d gaps", generated, received,
                   dropped, lost, gaps));
    if (fab && received + dropped < generated && (generated - received - dropped > 512 * lost || gaps > lost + (dropped > 0)))
      fail($sformatf("%0d rewrite entries lost with only %0d lists counted lost", generated - received - dropped, lost));
  endtask

  task automatic reset_with_lists(bit core, bit fab);
    random_reset(1, 1);
    clear_received();
    setup_scans(40);
    servo_track = 8;
    servo_alternate = 1;
    servo_marks = 612;
    start_scan(612);
    wait_scan(1);
    ready_hold = 1;
    start_servo(0, servo_scan_words(612));
    wait (servo_word >= LEAD_WORDS + 560 * servo_wedge_words);
    if (!(m_axis_tvalid === 1'b1 && m_axis_tdata[31:24] == 8'h84)) fail("no rewrite list was handed over after 512 entries");
    random_reset(core, fab);
    ready_hold = 0;
    if (core) begin
      servo_stop = 1;
      wait (!servo_running);
      servo_stop = 0;
    end else begin
      wait (!servo_running);
      wait_scan(0);
    end
    wait_idle_output(500);
    check_lists(fab, core ? 560 : 612);
    servo_alternate = 0;
  endtask

  // rewrite lists across a reset of either side
  task automatic run_reset_lists();
    reset_with_lists(1, 0);
    reset_with_lists(0, 1);
    wait_idle_output(100);
    random_reset(1, 0);
    run_case("post_reset", 0);
  endtask

  bit traffic_packets = 0;
  bit traffic_samples = 0;
  bit traffic_busy = 0;

  task automatic random_traffic();
    bit ok;
    int address;
    traffic_busy = 1;
    while (traffic_packets) begin
      packet.delete();
      case ($urandom % 12)
        0, 1: packet.push_back(32'h0900_0000);
        2, 3: begin
          packet.push_back(32'h0600_0000 | (32'($urandom % 2) << 8) | 32'($urandom % 4));
          repeat (1 + $urandom % 24) packet.push_back($urandom | 32'h8000_8000);
        end
        4: packet.push_back(32'h0700_0000 | (32'($urandom % 2) << 8) | 32'($urandom % 62));
        5: packet.push_back($urandom % 4 == 0 ? 32'h0800_0000 : 32'h0900_0000);
        6: begin
          address = $urandom % 7;
          packet.push_back(32'h0100_0000 | 32'(address));
          case (address)
            1: packet.push_back(32'h300 + $urandom % 32'h300);
            2: packet.push_back(40 + $urandom % 25);
            3: packet.push_back(1 + $urandom % 4);
            4: packet.push_back($urandom % 8);
            5: packet.push_back($urandom % 16);
            6: packet.push_back($urandom % 64);
            default: packet.push_back(0);
          endcase
        end
        7: begin
          packet.push_back(32'h0200_0000);
          repeat (16) packet.push_back($urandom);
          packet.push_back(SYNC_PATTERN[31:0]);
          packet.push_back({16'h0, SYNC_PATTERN[47:32]});
        end
        8: packet.push_back(32'h0400_0001 + $urandom % 6);
        9: packet.push_back($urandom % 2 ? 32'h0500_0000 : 32'h0300_0000 | ($urandom % 2));
        10: packet.push_back(32'h0A00_0001 + $urandom % 3);
        default: begin
          packet.push_back($urandom % 2 ? 32'h3C00_0000 : 32'h0100_0002);
          repeat ($urandom % 3) packet.push_back(32'h0900_0000);
        end
      endcase
      send_packet(ok);
      fab_cycles($urandom % 12);
    end
    traffic_busy = 0;
  endtask

  task automatic random_samples();
    while (traffic_samples) begin
      @(posedge clk_a);
      #1;
      smp_valid = $urandom % 4 != 0;
      smp_data = {$urandom, $urandom};
    end
    @(posedge clk_a);
    #1;
    smp_valid = 0;
  endtask

  // resets at their minimum length from a random point of random traffic
  task automatic run_reset_random();
    int kinds [6] = '{1, 2, 3, 1, 2, 3};
    kinds.shuffle();
    random_reset(1, 1);
    clear_received();
    read_status();
    sync_len = status[7][29:24];
    traffic_samples = 1;
    fork
      random_samples();
    join_none
    foreach (kinds[i]) begin
      bit core = kinds[i][0];
      bit fab = kinds[i][1];
      traffic_packets = 1;
      ready_percent = 70;
      fork
        random_traffic();
      join_none
      fab_cycles(100 + $urandom % 600);
      traffic_packets = 0;
      wait_unaligned(20.0);
      note($sformatf("minimum-length reset, core %0d fab %0d", core, fab));
      pulse_reset(core, fab, RESET_NS);
      ready_percent = 100;
      wait (!traffic_busy);
      read_status();
      if (status[7][29:24] != sync_len) fail("STATUS word 7 wrong after a reset in random traffic");
      if (core && (status[0][0] || status[1] != 0 || status[2] != 0 || status[3] != 0))
        fail($sformatf("a scan ran after rst_core_n with no new table: status %08h, %0d records", status[0], status[1]));
      wait_idle_output(300);
    end
    traffic_samples = 0;
    wait_idle_output(300);
    random_reset(1, 0);
    run_case("post_reset", 0);
  endtask

  // Steps the reset edge through every clk_a cycle of a STATUS command's way to the core and of its answer's way back.
  task automatic run_reset_crossing();
    realtime span;
    int steps;
    int answer;
    random_reset(1, 1);
    clear_received();
    read_status();
    sync_len = status[7][29:24];
    answer = rx_first.size() - 1;
    span = rx_at[answer] - tx_taken_at + 40.0;
    steps = int'($ceil(span / period_a)) + 2;
    note($sformatf("STATUS answer %0.1f ns after its command, %0d reset offsets per reset", span - 40.0, steps));

    for (int kind = 1; kind <= 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        int count_before = rx_type_count[8'h81];
        int whole = 0;
        int cut = 0;
        bit ok;
        wait_idle_output(20);
        packet = '{32'h0900_0000};
        fork
          send_packet(ok);
        join_none
        wait (s_axis_tvalid === 1'b1);
        #((step + ($urandom % 1000) / 1000.0) * period_a);
        pulse_reset(kind[0], kind[1], RESET_NS);
        if (kind[0]) check_fresh_status($sformatf("STATUS after rst_core_n at step %0d", step));
        else read_status();
        wait_idle_output(50);
        for (int p = find_packet(8'h81, count_before); p >= 0 && p < rx_first.size(); p++) begin
          if (rx_words[rx_first[p]][31:24] != 8'h81) continue;
          if (rx_cut[p]) cut++;
          else whole++;
        end
        if (whole < 1 || whole > 2 || whole + cut > 2)
          fail($sformatf("reset kind %0d at step %0d: %0d whole and %0d cut STATUS answers to two commands", kind, step, whole, cut));
      end
    end
    wait_idle_output(100);
    random_reset(1, 0);
    run_case("post_reset", 0);
  endtask

  task automatic check_list_entry(logic [31:0] entry, string when);
    longint limit = cycles_fab + 5000;
    int list_index = -1;
    while (list_index < 0 && cycles_fab < limit) begin
      @(posedge clk_fab);
      list_index = find_whole(8'h84, rx_type_count[8'h84] - 1);
    end
    if (list_index < 0 || rx_size[list_index] != 2 || rx_words[rx_first[list_index] + 1] != entry)
      fail($sformatf("%s: the rewrite list does not hold exactly the entry %08h", when, entry));
  endtask

  task automatic servo_scan(int track, int wedges);
    servo_track = track;
    servo_marks = wedges;
    start_scan(wedges);
    wait_scan(1);
    drive_servo(0, servo_scan_words(wedges));
    wait_scan(0);
    if (status[1] != wedges || status[2] != 0)
      fail($sformatf("scan of %0d wedges on track %0d: %0d records, %0d unmatched", wedges, track, status[1], status[2]));
    for (int s = 0; s < wedges; s++) shadow[track][s] = 2;
  endtask

  // STOP in a scan and while idle, a threshold above every correlation, CLEAR against dumps
  task automatic run_scan_control();
    int threshold;
    int records;
    int lists_before;
    int packet_index;
    int hist_before;
    logic [31:0] idle_status [8];

    random_reset(1, 1);
    clear_received();
    clear_shadow();
    setup_scans(48);
    threshold = 5 * AMPLITUDE * sync_len / 4;
    servo_alternate = 0;

    // CORR_THRESHOLD bit 13 lies above the largest correlation, so the scan keeps searching
    set_register(8'h01, 32'h2000 | 32'(threshold));
    servo_track = 20;
    servo_marks = 12;
    lists_before = rx_type_count[8'h84];
    start_scan(12);
    wait_scan(1);
    drive_servo(0, servo_scan_words(12));
    read_status();
    if (!status[0][0] || status[0][5] || !status[0][4] || status[1] != 0 || status[2] != 0)
      fail($sformatf("threshold %04h found a mark: status %08h, %0d records", 32'h2000 | threshold, status[0], status[1]));
    if (wr_inhibit !== 1'b1) fail("wr_inhibit fell in a scan that found no mark");
    send('{32'h0500_0000});
    wait_scan(0);
    if (status[1] != 0) fail($sformatf("STOP of a searching scan left %0d records", status[1]));

    // STOP in mid-scan
    set_register(8'h01, 32'(threshold));
    start_scan(30);
    wait_scan(1);
    start_servo(0, servo_scan_words(30));
    wait (servo_word >= LEAD_WORDS + 12 * servo_wedge_words);
    send('{32'h0500_0000});
    wait_scan(0);
    records = status[1];
    if (records < 10 || records > 14) fail($sformatf("STOP after 12 wedges left %0d records", records));
    wait (!servo_running);
    read_status();
    if (status[0][0] || status[1] != records || status[2] != 0)
      fail($sformatf("records taken after STOP: status %08h, %0d then %0d records", status[0], records, status[1]));
    if (rx_type_count[8'h84] != lists_before + 1) fail("a scan without records handed out a rewrite list");
    for (int s = 0; s < records; s++) shadow[20][s] = 2;
    check_map(20, 1, "map after STOP in mid-scan");
    check_list_entry(32'h8000_0000 | (32'(records - 1) << 25) | (32'd20 << 9), "STOP in mid-scan");

    // commands behind the STOP act, and a new scan runs to its count
    set_register(8'h06, 3);
    read_status();
    if (status[7][22:16] != 3) fail("REG_WRITE after STOP did not act");
    servo_scan(21, 5);
    check_list_entry(32'h8800_0000 | (32'd21 << 9), "scan after STOP");
    check_map(20, 2, "map after the scan behind STOP");

    // STOP while idle changes nothing
    read_status();
    idle_status = status;
    send('{32'h0500_0000});
    read_status();
    foreach (idle_status[i]) if (status[i] !== idle_status[i]) fail($sformatf("STOP while idle changed status word %0d", i));
    servo_scan(22, 4);
    check_map(20, 3, "map after STOP while idle");

    // MAP_DUMP and HIST_DUMP right behind a CLEAR must see the sweep done
    fill_tracks(0, 2, 3);
    check_map(0, 2, "tracks filled before CLEAR");
    send('{32'h0A00_0001});
    clear_shadow();
    check_map(0, 64, "MAP_DUMP right behind CLEAR");
    fill_tracks(40, 1, 1);
    hist_before = rx_type_count[8'h83];
    send('{32'h0A00_0003});
    send('{32'h0800_0000});
    wait_answer(8'h83, hist_before, packet_index);
    clear_shadow();
    check_map(40, 1, "MAP_DUMP behind CLEAR of map and histograms");
    if (packet_index < 0) fail("no HIST_DUMP answer behind CLEAR");
    else for (int i = 1; i < rx_size[packet_index]; i++)
      if (rx_words[rx_first[packet_index] + i] != 0) begin
        fail($sformatf("histogram counter %0d is %0d right behind CLEAR", i - 1, rx_words[rx_first[packet_index] + i]));
        break;
      end

    wait_idle_output(100);
    random_reset(1, 0);
    run_case("post_reset", 0);
  endtask

  // STATUS words after rst_core_n, with no table and the given register word
  function automatic void check_reset_answer(int packet_index, logic [31:0] registers, string when);
    logic [31:0] word [8];
    for (int i = 0; i < 8; i++) word[i] = rx_words[rx_first[packet_index] + 1 + i];
    if ((word[0] & ~32'h8) != 32'h10 || word[1] != 0 || word[2] != 0 || word[3] != 0 || word[4] != 0 || word[5] != 0 ||
        word[6] != 0 || word[7] != registers)
      fail($sformatf("%s: STATUS %08h %08h %08h %08h %08h %08h %08h %08h, expected the reset state with word 7 %08h", when,
                     word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7], registers));
  endfunction

  function automatic logic [31:0] register_word(int offset, int window, int shift, int reassign);
    return (32'(sync_len) << 24) | (32'(reassign) << 16) | (32'(shift) << 12) | (32'(window) << 8) | 32'(offset);
  endfunction

  // rst_core_n alone at points across a clk_fab cycle, with STATUS offered from one of the edges after it or the edge before it
  task automatic run_reset_ready();
    bit taken;
    int packet_index;
    int count_before;
    int answers;
    int expected;
    realtime phase;

    random_reset(1, 1);
    clear_received();
    setup_scans(48);

    // Offered from the second to the fifth edge after the fall. A STATUS taken while rst_core_n is low is abandoned,
    // one offered later waits, and a second STATUS after the reset is always answered.
    for (int step = 0; step < 16; step++) begin
      for (int first = 2; first <= 5; first++) begin
        wait_idle_output(20);
        count_before = rx_type_count[8'h81];
        @(posedge clk_fab);
        #(0.6 + 1.2 * step);
        fork
          pulse_reset(1, 0, RESET_NS);
        join_none
        wait (rst_core_n === 1'b0);
        phase = core_reset_at - fab_edge_at;
        repeat (first - 1) @(posedge clk_fab);
        #1;
        offer_beat(32'h0900_0000, 1, 500, taken);
        wait (rst_core_n === 1'b1);
        if (!taken) begin
          fail($sformatf("STATUS offered from clk_fab edge %0d after rst_core_n fell %0.1f ns into a cycle was never taken", first, phase));
          continue;
        end
        expected = tx_taken_at < core_release_at ? 1 : 2;

        read_status();
        wait_idle_output(50);
        answers = rx_type_count[8'h81] - count_before;
        for (int p = find_packet(8'h81, count_before); p >= 0 && p < rx_first.size(); p++)
          if (rx_cut[p]) fail("a STATUS answer after rst_core_n was cut");
        if (answers != expected)
          fail($sformatf("STATUS offered from clk_fab edge %0d after rst_core_n fell %0.1f ns into a cycle, taken %0.1f ns after the fall, and a STATUS after the reset gave %0d answers, expected %0d",
                         first, phase, tx_taken_at - core_reset_at, answers, expected));
        packet_index = find_whole(8'h81, count_before);
        if (packet_index >= 0) check_reset_answer(packet_index, register_word(0, 2, 2, 8), "first STATUS answer after rst_core_n");
      end
    end

    // offered at the edge before the fall, so the first edge after it may still take the beat
    for (int step = 0; step < 15; step++) begin
      int resets_before = core_resets;
      wait_idle_output(20);
      count_before = rx_type_count[8'h81];
      @(posedge clk_fab);
      #1;
      fork
        begin
          #(0.6 + 1.2 * step);
          pulse_reset(1, 0, RESET_NS);
        end
      join_none
      offer_beat(32'h0900_0000, 1, 500, taken);
      wait (core_resets > resets_before && rst_core_n === 1'b1);
      expected = (taken && tx_taken_at < core_release_at) ? 1 : 2;
      read_status();
      wait_idle_output(50);
      answers = rx_type_count[8'h81] - count_before;
      for (int p = find_packet(8'h81, count_before); p >= 0 && p < rx_first.size(); p++)
        if (rx_cut[p]) fail("a STATUS answer after rst_core_n was cut");
      if (!taken) fail("STATUS offered at the edge before rst_core_n was never taken");
      else if (answers != expected)
        fail($sformatf("STATUS taken %0.1f ns after rst_core_n fell and a STATUS after the reset gave %0d answers, expected %0d",
                       tx_taken_at - core_reset_at, answers, expected));
    end
    note($sformatf("%0d beats taken in the first three clk_fab edges after rst_core_n and abandoned", abandoned_beats));
  endtask

  function automatic logic [7:0] held_address(int index);
    logic [7:0] addresses [4] = '{8'h00, 8'h03, 8'h05, 8'h06};
    return addresses[index % 4];
  endfunction

  function automatic int held_value(int index);
    int round = index / 4;
    int windows [3] = '{1, 3, 4};
    case (index % 4)
      0: return 1 + round;
      1: return windows[round % 3];
      2: return 3 + round % 13;
      default: return 20 + round;
    endcase
  endfunction

  // Commands queued behind a waiting START, and the beats held in the host side, when rst_core_n falls alone
  task automatic run_reset_held();
    logic [31:0] words [$];
    bit ends [$];
    int first_write;
    int index;
    int acting;
    int counts [256];
    int packet_index;
    bit taken;
    bit header_held;
    int registers [4];

    for (int round = 0; round < 6; round++) begin
      random_reset(1, 1);
      clear_received();
      setup_scans(48);
      start_scan(1000);
      wait_scan(1);
      start_scan(5);

      // queue behind the waiting START
      words.delete();
      ends.delete();
      if (round % 3 == 1) begin
        words.push_back(32'h0700_0200);
        ends.push_back(1);
        words.push_back(32'h0900_0000);
        ends.push_back(1);
      end
      if (round % 3 == 2) begin
        words.push_back(32'h0200_0014);
        ends.push_back(0);
        words.push_back(32'h0000_00FF);
        ends.push_back(1);
      end
      first_write = words.size();
      for (int i = 0; i < 40; i++) begin
        words.push_back(32'h0100_0000 | 32'(held_address(i)));
        ends.push_back(0);
        words.push_back(32'(held_value(i)));
        ends.push_back(1);
      end

      @(posedge clk_fab);
      #1;
      index = 0;
      taken = 1;
      while (index < words.size() && taken) begin
        offer_beat(words[index], ends[index], 40, taken);
        if (taken) index++;
      end
      if (taken || index < first_write) begin
        fail($sformatf("s_axis_tready did not fall behind a waiting START (%0d beats taken)", index));
        return;
      end
      header_held = ends[index - 1];
      acting = header_held ? (index - first_write) / 2 : (index - first_write) / 2 + 1;
      foreach (counts[kind]) counts[kind] = rx_type_count[kind];
      if (header_held) note($sformatf("%0d beats taken behind the waiting START, header of REG_WRITE %0d held", index, acting));
      else note($sformatf("%0d beats taken behind the waiting START, data word of REG_WRITE %0d held", index, acting - 1));

      // the held beat stays offered through the reset
      #(0.6 + 3.1 * round);
      pulse_reset(1, 0, RESET_NS);
      @(posedge clk_fab);
      #1;
      offer_beat(words[index], ends[index], 500, taken);
      if (taken && header_held) offer_beat(words[index + 1], ends[index + 1], 500, taken);
      if (taken && !header_held) begin
        offer_beat(words[index + 1], ends[index + 1], 500, taken);
        if (taken) offer_beat(words[index + 2], ends[index + 2], 500, taken);
      end
      if (!taken) begin
        fail("s_axis stalled after rst_core_n");
        return;
      end

      // only the REG_WRITE taken after the reset acts
      registers = '{0, 2, 2, 8};
      registers[acting % 4] = held_value(acting);
      read_status();
      packet_index = find_whole(8'h81, counts[8'h81]);
      if (packet_index >= 0)
        check_reset_answer(packet_index, register_word(registers[0], registers[1], registers[2], registers[3]),
                           $sformatf("REG_WRITE %0d after rst_core_n, round %0d", acting, round));
      read_status();
      wait_idle_output(100);
      if (rx_type_count[8'h81] != counts[8'h81] + 2 || rx_type_count[8'h82] != counts[8'h82] ||
          rx_type_count[8'h83] != counts[8'h83] || rx_type_count[8'h84] != counts[8'h84])
        fail($sformatf("round %0d: %0d STATUS, %0d MAP_DUMP and %0d other packets after rst_core_n, for two STATUS sent after it",
                       round, rx_type_count[8'h81] - counts[8'h81], rx_type_count[8'h82] - counts[8'h82],
                       rx_type_count[8'h83] + rx_type_count[8'h84] - counts[8'h83] - counts[8'h84]));
    end
  endtask

  function automatic logic [31:0] list_entry(int wedge);
    return (32'(servo_track + wedge % 2) << 9) | 32'(wedge % 512);
  endfunction

  // Eight bad wedges on alternating tracks give a list of eight one-wedge rewrites at the scan's end.
  task automatic list_scan();
    random_reset(1, 1);
    clear_received();
    setup_scans(40);
    set_register(8'h03, 1);
    servo_track = 8;
    servo_alternate = 1;
    servo_marks = 8;
    start_scan(8);
    wait_scan(1);
    start_servo(0, servo_scan_words(8));
  endtask

  task automatic stop_servo();
    servo_stop = 1;
    wait (!servo_running);
    servo_stop = 0;
  endtask

  // Returns 1 for a whole list, 0 for a cut one and -1 for none.
  function automatic int check_list_packet(string when);
    int list_index = find_packet(8'h84, 0);
    int size;
    int length;
    int entries;
    string kind;
    if (list_index < 0) return -1;
    size = rx_size[list_index];
    length = int'(rx_words[rx_first[list_index]][15:0]);
    if (rx_words[rx_first[list_index]] != 32'h8400_0008) begin
      fail($sformatf("%s: REWRITE_LIST header %08h, expected 84000008", when, rx_words[rx_first[list_index]]));
      return 0;
    end
    if (find_packet(8'h84, 1) >= 0) fail($sformatf("%s: a second REWRITE_LIST", when));
    if (!rx_cut[list_index]) entries = length;
    else if (size - 1 == length + 1) entries = length - 1;
    else entries = size - 2;
    kind = "whole";
    if (rx_cut[list_index]) kind = "cut";
    for (int j = 0; j < entries; j++)
      if (rx_words[rx_first[list_index] + 1 + j] != list_entry(j)) begin
        fail($sformatf("%s: %s REWRITE_LIST entry %0d is %08h, expected %08h", when, kind, j, rx_words[rx_first[list_index] + 1 + j],
                       list_entry(j)));
        break;
      end
    return rx_cut[list_index] ? 0 : 1;
  endfunction

  // rst_core_n alone in 5 ns steps across the last entries of a REWRITE_LIST, and across its hand-over
  task automatic run_cut_list();
    realtime anchor;
    realtime fifth;
    realtime span;
    realtime header_delay;
    int steps;
    int outcome;
    int tally [3];

    list_scan();
    wait (servo_word >= LEAD_WORDS + 7 * 40);
    anchor = $realtime;
    wait (shown);
    header_delay = shown_at - anchor;
    wait (open_packet.size() >= 6);
    fifth = $realtime;
    wait (rx_type_count[8'h84] == 1);
    span = $realtime - fifth;
    if (check_list_packet("list without a reset") != 1) fail("the list without a reset was not whole");
    wait (!servo_running);
    note($sformatf("list header %0.1f ns after the last mark word, last entry %0.1f ns after the fifth", header_delay, span));

    // across the last three entries and just past the list
    steps = int'(span / 5.0) + 8;
    tally = '{0, 0, 0};
    for (int step = 0; step < steps; step++) begin
      list_scan();
      wait (open_packet.size() >= 6 && open_packet[0][31:24] == 8'h84);
      #(5.0 * step + 0.3);
      pulse_reset(1, 0, RESET_NS);
      stop_servo();
      wait_idle_output(50);
      outcome = check_list_packet($sformatf("rst_core_n %0.0f ns after the fifth entry", 5.0 * step));
      tally[outcome + 1]++;
    end
    note($sformatf("resets after the fifth entry: %0d cut lists, %0d whole, %0d none", tally[1], tally[2], tally[0]));

    // across the hand-over of the list
    tally = '{0, 0, 0};
    for (int step = 0; step < 60; step++) begin
      list_scan();
      wait (servo_word >= LEAD_WORDS + 7 * 40);
      #(header_delay - 200.0 + 5.0 * step);
      pulse_reset(1, 0, RESET_NS);
      stop_servo();
      wait_idle_output(50);
      outcome = check_list_packet($sformatf("rst_core_n %0.0f ns from the list header", 5.0 * step - 200.0));
      tally[outcome + 1]++;
    end
    note($sformatf("resets across the hand-over: %0d cut lists, %0d whole, %0d none", tally[1], tally[2], tally[0]));
  endtask

  // START, then STATUS or STOP a few clk_fab cycles behind it, after a scan that found marks
  task automatic run_lock_after_start();
    int count_before;
    int packet_index;
    logic [31:0] word0;

    random_reset(1, 1);
    clear_received();
    setup_scans(48);
    servo_alternate = 0;
    for (int gap = 0; gap < 4; gap++) begin
      servo_scan(30, 2);
      if (!status[0][5]) fail("a scan that found marks ended with lock 0");
      count_before = rx_type_count[8'h81];
      send_two(32'h0400_0003, 32'h0900_0000, gap);
      wait_answer(8'h81, count_before, packet_index);
      if (packet_index < 0) begin
        fail("no STATUS answer behind START");
        return;
      end
      word0 = rx_words[rx_first[packet_index] + 1];
      if (word0[5] || rx_words[rx_first[packet_index] + 2] != 0 || rx_words[rx_first[packet_index] + 3] != 0 ||
          rx_words[rx_first[packet_index] + 4] != 0)
        fail($sformatf("STATUS %0d cycles behind START: word 0 %08h, words 1 to 3 %0d %0d %0d, before any mark", gap, word0,
                       rx_words[rx_first[packet_index] + 2], rx_words[rx_first[packet_index] + 3], rx_words[rx_first[packet_index] + 4]));
      read_status();
      if (status[0][5]) fail($sformatf("second STATUS behind START shows lock: word 0 %08h", status[0]));
      send('{32'h0500_0000});
      wait_scan(0);
      if (status[0][5]) fail($sformatf("STATUS after STOP of a scan without marks shows lock: word 0 %08h", status[0]));
    end

    for (int gap = 0; gap < 4; gap++) begin
      servo_scan(30, 2);
      send_two(32'h0400_0003, 32'h0500_0000, gap);
      wait_scan(0);
      if (status[0][5] || status[1] != 0)
        fail($sformatf("STOP %0d cycles behind START: word 0 %08h, %0d records, for a scan without marks", gap, status[0], status[1]));
    end
  endtask

  // STOP from 3 sample words before to 4 after the second and third marks, and the counts against the map and histograms
  task automatic run_stop_records();
    int wedge_words [3] = '{40, 44, 48};
    int packet_index;
    int hist_before;
    int entries;
    longint counted;
    int tally [5];

    tally = '{0, 0, 0, 0, 0};
    foreach (wedge_words[w]) begin
      for (int mark = 1; mark <= 2; mark++) begin
        for (int offset = -3; offset <= 4; offset++) begin
          random_reset(1, 1);
          clear_received();
          setup_scans(wedge_words[w]);
          servo_track = 10;
          servo_alternate = 1;
          servo_marks = 4;
          start_scan(4);
          wait_scan(1);
          start_servo(0, servo_scan_words(4));
          wait (servo_word >= LEAD_WORDS + mark * wedge_words[w] + offset);
          send('{32'h0500_0000});
          wait (!servo_running);
          wait_scan(0);
          fab_cycles(100);
          read_status();

          // map entries of tracks 10 and 11
          dump_map(10, 2, packet_index);
          if (packet_index < 0) return;
          entries = 0;
          for (int i = 1; i < rx_size[packet_index]; i++)
            for (int s = 0; s < 16; s++) entries += int'(rx_words[rx_first[packet_index] + i][2 * s +: 2] != 0);

          // histogram total
          hist_before = rx_type_count[8'h83];
          send('{32'h0800_0000});
          wait_answer(8'h83, hist_before, packet_index);
          if (packet_index < 0) begin
            fail("no HIST_DUMP answer");
            return;
          end
          counted = 0;
          for (int i = 1; i < rx_size[packet_index]; i++) counted += rx_words[rx_first[packet_index] + i];

          tally[status[1] > 4 ? 4 : status[1]]++;
          if (status[1] != entries || status[4] != entries || counted != status[1] - status[2] || status[3] != 0)
            fail($sformatf("STOP %0d words from mark %0d, WEDGE_WORDS %0d: %0d records, %0d unmatched, %0d outside, but %0d map entries, %0d map updates and %0d histogram counts",
                           offset, mark, wedge_words[w], status[1], status[2], status[3], entries, status[4], counted));
        end
      end
    end
    note($sformatf("records after STOP: %0d none, %0d one, %0d two, %0d three, %0d four", tally[0], tally[1], tally[2], tally[3], tally[4]));
  endtask

  // From a clk_fab edge plus 1 ns, rst_core_n falls lead ns before the next edge, or a little earlier, clear of other clock edges.
  task automatic reset_before_edge(real lead);
    realtime fall = $realtime + 19.0 - lead;
    while (near_edge(fall)) fall -= 0.137;
    #(fall - $realtime);
    pulse_reset(1, 0, RESET_NS);
  endtask

  // STATUS after the reset, which must give the reset state
  task automatic status_after_beat(string when);
    bit taken;
    int packet_index;
    int count_before = rx_type_count[8'h81];
    logic [31:0] word0;

    offer_beat(32'h0900_0000, 1, 500, taken);
    if (!taken) begin
      fail($sformatf("%s: STATUS never taken", when));
      return;
    end
    wait_answer(8'h81, count_before, packet_index);
    if (packet_index < 0) begin
      fail($sformatf("%s: STATUS got no answer", when));
      return;
    end
    word0 = rx_words[rx_first[packet_index] + 1];
    if (word0[1]) fail($sformatf("%s: STATUS word 0 %08h shows format B", when, word0));
    else check_reset_answer(packet_index, register_word(0, 2, 2, 8), when);
  endtask

  task automatic wait_ready_seen();
    wait (rst_core_n === 1'b1);
    do @(posedge clk_fab); while (!ready_seen);
    #1;
  endtask

  // rst_core_n alone, falling 0.5 to 7.5 ns before the clk_fab edge at which a beat is offered, for a host that sees
  // s_axis_tready 8 ns late
  task automatic run_reset_beat();
    bit taken;
    real lead;
    string when;

    random_reset(1, 1);
    clear_received();
    read_status();
    sync_len = status[7][29:24];
    host_delayed = 1;

    // MAP_UPDATE header at the first edge after the fall, payload word once tready is back
    for (int step = 0; step < 8; step++) begin
      lead = 0.5 + step;
      wait_idle_output(20);
      @(posedge clk_fab);
      #1;
      fork
        reset_before_edge(lead);
      join_none
      offer_beat(32'h0600_0001, 0, 1, taken);
      when = $sformatf("MAP_UPDATE header offered %0.1f ns after rst_core_n fell", $realtime - 1.0 - core_reset_at);
      if (!taken) begin
        fail($sformatf("MAP_UPDATE header with rst_core_n falling %0.1f ns before the edge was not taken", lead));
        s_axis_tvalid = 0;
        s_axis_tlast = 0;
      end
      wait_ready_seen();
      offer_beat(32'h0300_0001, 1, 500, taken);
      if (!taken) fail($sformatf("%s: payload word never taken", when));
      status_after_beat(when);
    end

    // REG_WRITE to OFFSET, rst_core_n falling before the edge of its data word
    for (int step = 0; step < 8; step++) begin
      lead = 0.5 + step;
      wait_idle_output(20);
      @(posedge clk_fab);
      #1;
      offer_beat(32'h0100_0000, 0, 500, taken);
      if (!taken) fail("REG_WRITE header never taken");
      fork
        reset_before_edge(lead);
      join_none
      offer_beat(32'(step + 1), 1, 1, taken);
      when = $sformatf("REG_WRITE data word offered %0.1f ns after rst_core_n fell", $realtime - 1.0 - core_reset_at);
      if (!taken) begin
        fail($sformatf("REG_WRITE data word with rst_core_n falling %0.1f ns before the edge was not taken", lead));
        s_axis_tvalid = 0;
        s_axis_tlast = 0;
      end
      wait_ready_seen();
      status_after_beat(when);
    end

    host_delayed = 0;
    note($sformatf("%0d beats taken in the first three clk_fab edges after rst_core_n and abandoned", abandoned_beats));
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("cases=%s", case_root));
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    clear_shadow();
  end

  // power-on reset, asserted after time 0 so that every asynchronous set and clear sees its edge
  initial begin
    string names [$];
    int start = 0;
    #1;
    rst_core_n = 0;
    rst_fab_n = 0;
    #400;
    rst_core_n = 1;
    rst_fab_n = 1;
    fab_cycles(4);
    reset_seen = 1;
    note($sformatf("run %s, seed %0d, clk_a %0.3f ns", test_name, seed, period_a));

    // a run may name several tests, separated by commas, which follow each other
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    names.push_back(test_name.substr(start, test_name.len() - 1));

    foreach (names[n]) begin
      string name;
      name = names[n];
      if (names.size() > 1) note({"test ", name});
      case (name)
        "workload": run_workload();
        "mux": begin
          run_case("mux", 1);
          run_case("marks", 1);
        end
        "backpressure": run_backpressure();
        "table": begin
          run_case("table_rewrite", 1);
          run_case("pattern_change", 1);
          run_case("grade_limits", 1);
          // The second scan of pattern_load must get a sample word in its first cycle, whenever it starts.
          gap_percent = 0;
          run_case("pattern_load", 1);
        end
        "scan_control": run_scan_control();
        "errors": run_errors();
        "reset_scan": run_reset_scan();
        "reset_packets": run_reset_packets();
        "reset_lists": run_reset_lists();
        "reset_random": run_reset_random();
        "reset_crossing": run_reset_crossing();
        "reset_ready": run_reset_ready();
        "reset_held": run_reset_held();
        "cut_list": run_cut_list();
        "lock_after_start": run_lock_after_start();
        "stop_records": run_stop_records();
        "reset_beat": run_reset_beat();
        default: fail({"unknown test '", name, "'"});
      endcase
    end

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    fail("watchdog: the run did not finish within 20 ms of simulated time");
    $finish;
  end

endmodule
