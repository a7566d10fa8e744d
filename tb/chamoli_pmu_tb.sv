// Self-checking top-level testbench of chamoli_pmu
`timescale 1ns/1ps

module chamoli_pmu_tb;

    // Operators, registers and status bits
    localparam int OP_AND = 0;
    localparam int OP_OR = 1;
    localparam int OP_ANDNOT = 2;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_TILE_OP = 8'h04;
    localparam logic [7:0] ADDR_TILE_LEN_A = 8'h08;
    localparam logic [7:0] ADDR_TILE_LEN_B = 8'h0C;
    localparam logic [7:0] ADDR_QUEUE_PUSH = 8'h10;
    localparam logic [7:0] ADDR_QUEUE_LEVEL = 8'h14;
    localparam logic [7:0] ADDR_STATUS = 8'h18;
    localparam logic [7:0] ADDR_CONTROL = 8'h1C;
    localparam logic [7:0] ADDR_TILE_COUNT = 8'h20;
    localparam logic [7:0] ADDR_ERROR_COUNT = 8'h24;

    localparam logic [31:0] ID_VALUE = 32'h4350_4D55;

    localparam logic [31:0] ST_FRAME_A = 32'h001;
    localparam logic [31:0] ST_FRAME_B = 32'h002;
    localparam logic [31:0] ST_OVERFLOW = 32'h004;
    localparam logic [31:0] ST_PUSH_FULL = 32'h008;
    localparam logic [31:0] ST_BAD_DESC = 32'h010;
    localparam logic [31:0] ST_HALTED = 32'h020;
    localparam logic [31:0] ST_BUSY = 32'h100;
    localparam logic [31:0] ST_STICKY = 32'h01F;

    localparam int MAX_LEN = 1920;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int REG_RESET_CYCLES = 4;

    typedef logic [63:0] entry_t;

    typedef struct {
        logic [255:0] data;
        logic [31:0] keep;
        logic user;
        logic last;
        int tile;
        int prev;
        bit first;
    } beat_t;

    typedef int label_queue_t [$];

    // One tile: both lists, its descriptor, the expected packet and what was
    // seen. Tiles are built by class methods, which the simulator compiles
    // once instead of at every call site.
    class tile_c;
        static longint unsigned data_state = 64'h9E37_79B9_7F4A_7C15;
        static int serial_next = 0;
        static bit input_noise = 1'b0;

        int serial;
        int op;
        int desc_len [2];
        entry_t list [2][$];
        entry_t result [$];
        beat_t beats [2][$];
        bit flagged;
        bit done;
        longint tlast_cycle;
        int out_beats;
        int out_gap_runs;

        function new(int op, int len_a, int len_b);
            this.serial = serial_next++;
            this.op = op;
            this.desc_len = '{len_a, len_b};
        endfunction

        // Tile contents come from their own generator, so that the design's
        // timing never changes the data of later tiles
        static function int unsigned word();
            data_state ^= data_state << 13;
            data_state ^= data_state >> 7;
            data_state ^= data_state << 17;
            return data_state[63:32];
        endfunction

        static function int range(int low, int high);
            return low + int'(word() % (high - low + 1));
        endfunction

        static function logic [15:0] weight();
            int pick = range(0, 99);
            if (pick < 25)
                return 16'hF000 | 16'(range(0, 16'h0FFF));
            if (pick < 30)
                return 16'hFFFF;
            if (pick < 35)
                return 16'h0000;
            return 16'(word());
        endfunction

        static function entry_t posting(logic [31:0] doc_id);
            return {weight(), weight(), doc_id};
        endfunction

        static function label_queue_t shuffled(label_queue_t labels);
            for (int k = labels.size() - 1; k > 0; k--) begin
                int other = range(0, k);
                int swap = labels[k];
                labels[k] = labels[other];
                labels[other] = swap;
            end
            return labels;
        endfunction

        // Places one doc ID per label in increasing order: label 0 goes to A,
        // 1 to B and 2 to both. id_mode 1 starts at doc ID 0, 2 ends at FFFFFFFF.
        function void place(label_queue_t labels, int gap_max, int id_mode);
            longint unsigned offset [$];
            longint unsigned span = 0;
            longint unsigned base;
            if (labels.size() != 0 && longint'(labels.size()) * longint'(gap_max) >= 64'hFFFF_FFFF)
                gap_max = int'(64'hFFFF_FFFF / longint'(labels.size()));
            for (int k = 0; k < labels.size(); k++) begin
                if (k != 0)
                    span += longint'(range(1, gap_max));
                offset.push_back(span);
            end
            if (id_mode == 1)
                base = 0;
            else if (id_mode == 2)
                base = 64'hFFFF_FFFF - span;
            else
                base = longint'(word()) % (64'h1_0000_0000 - span);
            for (int k = 0; k < labels.size(); k++) begin
                logic [31:0] doc_id = 32'(base + offset[k]);
                if (labels[k] != 1)
                    list[0].push_back(posting(doc_id));
                if (labels[k] != 0)
                    list[1].push_back(posting(doc_id));
            end
        endfunction

        function void fill_lists(int match_count, int gap_max = 64, int id_mode = 0);
            label_queue_t labels;
            if (match_count > desc_len[0])
                match_count = desc_len[0];
            if (match_count > desc_len[1])
                match_count = desc_len[1];
            for (int k = 0; k < match_count; k++)
                labels.push_back(2);
            for (int k = match_count; k < desc_len[0]; k++)
                labels.push_back(0);
            for (int k = match_count; k < desc_len[1]; k++)
                labels.push_back(1);
            place(shuffled(labels), gap_max, id_mode);
        endfunction

        // Per quarter of the doc-ID range: entries in both lists, in A only and in B only
        function void fill_quarters(int both [4], int only_a [4], int only_b [4]);
            label_queue_t labels;
            for (int q = 0; q < 4; q++) begin
                label_queue_t part;
                for (int k = 0; k < both[q]; k++)
                    part.push_back(2);
                for (int k = 0; k < only_a[q]; k++)
                    part.push_back(0);
                for (int k = 0; k < only_b[q]; k++)
                    part.push_back(1);
                part = shuffled(part);
                foreach (part[k])
                    labels.push_back(part[k]);
            end
            place(labels, 48, 0);
        endfunction

        static function logic [15:0] saturate(logic [15:0] x, logic [15:0] y);
            logic [16:0] sum = {1'b0, x} + {1'b0, y};
            return sum[16] ? 16'hFFFF : sum[15:0];
        endfunction

        // Reference merge
        function void compute_result();
            int i = 0;
            int j = 0;
            int len_a = list[0].size();
            int len_b = list[1].size();
            result.delete();
            while (i < len_a || j < len_b) begin
                if (j >= len_b || (i < len_a && list[0][i][31:0] < list[1][j][31:0])) begin
                    if (op != OP_AND)
                        result.push_back(list[0][i]);
                    i++;
                end else if (i >= len_a || list[1][j][31:0] < list[0][i][31:0]) begin
                    if (op == OP_OR)
                        result.push_back(list[1][j]);
                    j++;
                end else begin
                    if (op != OP_ANDNOT)
                        result.push_back({saturate(list[0][i][63:48], list[1][j][63:48]),
                                          saturate(list[0][i][47:32], list[1][j][47:32]),
                                          list[0][i][31:0]});
                    i++;
                    j++;
                end
            end
        endfunction

        // With input_noise, keep bits other than tkeep[8*i] and absent entries carry noise
        static function beat_t make_beat(entry_t entries [$], logic user, logic last);
            beat_t b;
            for (int i = 0; i < 4; i++) begin
                if (i < entries.size()) begin
                    b.data[64*i +: 64] = entries[i];
                    b.keep[8*i +: 8] = input_noise ? {7'(word()), 1'b1} : 8'hFF;
                end else begin
                    b.data[64*i +: 64] = input_noise ? {word(), word()} : 64'h0;
                    b.keep[8*i +: 8] = input_noise ? {7'(word()), 1'b0} : 8'h00;
                end
            end
            b.user = user;
            b.last = last;
            b.tile = -1;
            b.prev = -1;
            b.first = 1'b0;
            return b;
        endfunction

        function entry_t skip_entry(int s, int k);
            return {16'h0, 16'(32 * k), list[s][32 * k][31:0]};
        endfunction

        function void build_beats(int s);
            int len = list[s].size();
            int skips = (len + 31) / 32;
            entry_t part [$];
            beats[s].delete();
            if (len == 0) begin
                beats[s].push_back(make_beat(part, 1'b0, 1'b1));
            end else begin
                for (int k = 0; k < skips; k += 4) begin
                    part.delete();
                    for (int e = k; e < k + 4 && e < skips; e++)
                        part.push_back(skip_entry(s, e));
                    beats[s].push_back(make_beat(part, 1'b1, 1'b0));
                end
                for (int k = 0; k < len; k += 4) begin
                    part.delete();
                    for (int e = k; e < k + 4 && e < len; e++)
                        part.push_back(list[s][e]);
                    beats[s].push_back(make_beat(part, 1'b0, k + 4 >= len));
                end
            end
            for (int k = 0; k < beats[s].size(); k++)
                beats[s][k].tile = serial;
            beats[s][0].first = 1'b1;
        endfunction

        function void finish();
            compute_result();
            build_beats(0);
            build_beats(1);
        endfunction

        // Marks every beat as one the block discards
        function void discard_beats();
            for (int s = 0; s < 2; s++)
                for (int k = 0; k < beats[s].size(); k++)
                    beats[s][k].tile = -1;
        endfunction

        static function tile_c random(int op, int len_a, int len_b, int match_pct,
                                      int gap_max = 64, int id_mode = 0);
            tile_c t = new(op, len_a, len_b);
            int shorter = len_a < len_b ? len_a : len_b;
            t.fill_lists(shorter * match_pct / 100, gap_max, id_mode);
            t.finish();
            return t;
        endfunction
    endclass

    // Run setup
    string test_name = "";
    int unsigned seed = 1;
    real core_period = 1.0;
    real reg_period = 5.0;
    real test_period = 2.0;
    real reg_phase = 1.0;
    real test_phase = 0.0;
    bit test_clk_running = 1'b0;

    // In capture the run drives core_clk and reg_clk itself, as copies of the
    // slot-0 group pulse, so the drivers and monitors follow the design's clock.
    bit capture_clocks = 1'b0;
    real watchdog_ns = 100000.0;

    // Clocks, resets and test inputs
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic test_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [65:0] scan_in = '0;
    wire [65:0] scan_out;
    wire test_frame;

    // Streams, index 0 is list A and 1 is list B
    logic [255:0] in_tdata [2] = '{default: '0};
    logic [31:0] in_tkeep [2] = '{default: '0};
    logic [1:0] in_tuser = '0;
    logic [1:0] in_tlast = '0;
    logic [1:0] in_tvalid = '0;
    wire [1:0] in_tready;

    wire [255:0] m_tdata;
    wire [31:0] m_tkeep;
    wire m_tuser;
    wire m_tlast;
    wire m_tvalid;
    logic m_tready = 1'b1;

    // Register port
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire reg_ack;
    wire [31:0] reg_rdata;

    chamoli_pmu dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .s_axis_a_tdata  (in_tdata[0]),
        .s_axis_a_tkeep  (in_tkeep[0]),
        .s_axis_a_tuser  (in_tuser[0]),
        .s_axis_a_tlast  (in_tlast[0]),
        .s_axis_a_tvalid (in_tvalid[0]),
        .s_axis_a_tready (in_tready[0]),
        .s_axis_b_tdata  (in_tdata[1]),
        .s_axis_b_tkeep  (in_tkeep[1]),
        .s_axis_b_tuser  (in_tuser[1]),
        .s_axis_b_tlast  (in_tlast[1]),
        .s_axis_b_tvalid (in_tvalid[1]),
        .s_axis_b_tready (in_tready[1]),
        .m_axis_tdata    (m_tdata),
        .m_axis_tkeep    (m_tkeep),
        .m_axis_tuser    (m_tuser),
        .m_axis_tlast    (m_tlast),
        .m_axis_tvalid   (m_tvalid),
        .m_axis_tready   (m_tready),
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .test_clk        (test_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .test_frame      (test_frame)
    );

    // Random numbers
    function automatic int unsigned data_word();
        return tile_c::word();
    endfunction

    function automatic int data_range(int low, int high);
        return tile_c::range(low, high);
    endfunction

    longint unsigned timing_state = 64'hD1B5_4A32_D192_ED03;

    function automatic int unsigned timing_word();
        timing_state ^= timing_state << 13;
        timing_state ^= timing_state >> 7;
        timing_state ^= timing_state << 17;
        return timing_state[63:32];
    endfunction

    function automatic int timing_range(int low, int high);
        return low + int'(timing_word() % (high - low + 1));
    endfunction

    function automatic bit timing_pct(int pct);
        return timing_range(0, 99) < pct;
    endfunction

    function automatic real timing_fraction(real low, real high);
        return low + (high - low) * real'(timing_word() % 10000) / 10000.0;
    endfunction

    // Error reporting
    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // Bench state used by drivers, monitors and runs
    bit monitors_on = 1'b0;
    longint core_cycle = 0;
    int last_sent_serial = -1;
    tile_c expect_q [$];
    beat_t drive_q [2][$];
    beat_t current_beat [2];
    bit flush_request [2] = '{0, 0};
    int gap_pct [2] = '{0, 0};
    int ready_pct = 100;
    int beats_taken [2] = '{0, 0};
    int tiles_started = 0;
    int descriptor_credit = 0;
    bit push_in_progress = 1'b0;
    bit tile_started [int];
    bit last_taken [2][int];
    real first_beat_ns [int];
    longint first_beat_cycle [int];
    int packets_seen = 0;
    int flagged_seen = 0;
    bit expect_ready_high = 1'b0;
    bit expect_ready_low = 1'b0;
    int core_reset_serial = 0;
    int reg_reset_serial = 0;
    real core_rise_ns = 0.0;
    int staged_op = 0;
    int staged_len [2] = '{0, 0};
    int reg_latency_max [3] = '{0, 0, 0};
    int reg_latency_min [3] = '{99, 99, 99};

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // Input stream drivers
    function automatic void beat_taken(int s, beat_t b);
        beats_taken[s]++;
        if (b.tile < 0)
            return;
        if (b.first) begin
            if (!tile_started.exists(b.tile)) begin
                tile_started[b.tile] = 1'b1;
                tiles_started++;
                first_beat_ns[b.tile] = $realtime;
                first_beat_cycle[b.tile] = core_cycle;
                if (descriptor_credit <= 0)
                    fail($sformatf("tile %0d started before its descriptor was pushed", b.tile));
                descriptor_credit--;
            end
            if (b.prev >= 0 && !(last_taken[0].exists(b.prev) && last_taken[1].exists(b.prev)))
                fail($sformatf("list %s of tile %0d taken before both lists of tile %0d ended",
                               s == 0 ? "A" : "B", b.tile, b.prev));
        end
        if (b.last)
            last_taken[s][b.tile] = 1'b1;
    endfunction

    always @(posedge core_clk) begin
        for (int s = 0; s < 2; s++) begin
            if (in_tvalid[s] && in_tready[s])
                beat_taken(s, current_beat[s]);
            if (flush_request[s]) begin
                flush_request[s] = 1'b0;
                in_tvalid[s] <= 1'b0;
            end else if (!in_tvalid[s] || in_tready[s]) begin
                if (drive_q[s].size() != 0 && !timing_pct(gap_pct[s])) begin
                    current_beat[s] = drive_q[s].pop_front();
                    in_tvalid[s] <= 1'b1;
                    in_tdata[s] <= current_beat[s].data;
                    in_tkeep[s] <= current_beat[s].keep;
                    in_tuser[s] <= current_beat[s].user;
                    in_tlast[s] <= current_beat[s].last;
                end else begin
                    in_tvalid[s] <= 1'b0;
                end
            end
        end
    end

    always @(posedge core_clk)
        m_tready <= (ready_pct >= 100) ? 1'b1 : timing_pct(ready_pct);

    // Result stream monitor
    bit held_valid = 1'b0;
    logic [255:0] held_tdata;
    logic [31:0] held_tkeep;
    logic held_tuser;
    logic held_tlast;
    entry_t packet_entries [$];
    int packet_beats = 0;
    int packet_gap_runs = 0;
    bit packet_in_gap = 1'b0;

    function automatic string entry_text(entry_t e);
        return $sformatf("id %08h tf %04h impact %04h", e[31:0], e[47:32], e[63:48]);
    endfunction

    function automatic void packet_done(bit user);
        tile_c t;
        packets_seen++;
        if (user)
            flagged_seen++;
        if (expect_q.size() == 0) begin
            fail($sformatf("unexpected result packet of %0d entries, tuser %0d",
                           packet_entries.size(), user));
        end else begin
            t = expect_q.pop_front();
            t.done = 1'b1;
            t.tlast_cycle = core_cycle;
            t.out_beats = packet_beats;
            t.out_gap_runs = packet_gap_runs;
            if (t.flagged) begin
                if (!user)
                    fail($sformatf("tile %0d: m_axis_tuser not set on the last beat of a tile with an error",
                                   t.serial));
            end else begin
                if (user)
                    fail($sformatf("tile %0d: m_axis_tuser set on a good tile", t.serial));
                if (packet_entries.size() != t.result.size())
                    fail($sformatf("tile %0d (op %0d, lengths %0d/%0d): %0d result entries, expected %0d",
                                   t.serial, t.op, t.desc_len[0], t.desc_len[1],
                                   packet_entries.size(), t.result.size()));
                for (int k = 0; k < packet_entries.size() && k < t.result.size(); k++) begin
                    if (packet_entries[k] !== t.result[k]) begin
                        fail($sformatf("tile %0d (op %0d): entry %0d is %s, expected %s",
                                       t.serial, t.op, k, entry_text(packet_entries[k]),
                                       entry_text(t.result[k])));
                        break;
                    end
                end
            end
        end
        packet_entries.delete();
        packet_beats = 0;
        packet_gap_runs = 0;
        packet_in_gap = 1'b0;
    endfunction

    function automatic void result_beat();
        int count = 0;
        bit absent_seen = 1'b0;
        for (int i = 0; i < 4; i++) begin
            logic [7:0] keep_byte = m_tkeep[8*i +: 8];
            if (keep_byte != 8'h00 && keep_byte != 8'hFF)
                fail($sformatf("m_axis_tkeep bits of entry %0d differ (%02h)", i, keep_byte));
            if (keep_byte[0]) begin
                if (absent_seen)
                    fail($sformatf("m_axis entries not contiguous from entry 0 (tkeep %08h)", m_tkeep));
                count++;
                packet_entries.push_back(m_tdata[64*i +: 64]);
            end else begin
                absent_seen = 1'b1;
            end
        end
        if (count < 4 && !m_tlast)
            fail($sformatf("m_axis beat with %0d entries before the last beat", count));
        if (count == 0 && packet_beats != 0)
            fail("empty m_axis beat ends a packet that has entries");
        if (m_tuser && !m_tlast)
            fail("m_axis_tuser set on a beat that is not the last");
        packet_beats++;
        packet_in_gap = 1'b0;
        if (m_tlast)
            packet_done(m_tuser);
    endfunction

    function automatic void drop_partial_packet();
        packet_entries.delete();
        packet_beats = 0;
        packet_gap_runs = 0;
        packet_in_gap = 1'b0;
        held_valid = 1'b0;
    endfunction

    // Core-domain checks: handshakes around reset, AXI rules, halt and starve
    int core_quiet_edges = 3;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            core_quiet_edges = 0;
        else if (core_quiet_edges < 3)
            core_quiet_edges++;

        if (monitors_on && !test_mode) begin
            if (core_quiet_edges <= 2 && (in_tready != 2'b00 || m_tvalid))
                fail($sformatf("handshake output high during core reset or before the second edge after it (tready %b, m_axis_tvalid %b)",
                               in_tready, m_tvalid));
            if (expect_ready_high && in_tready != 2'b11)
                fail($sformatf("input tready %b while halted, both must be 1", in_tready));
            if (expect_ready_low && in_tready != 2'b00)
                fail($sformatf("input tready %b with no descriptor queued, both must be 0", in_tready));
        end

        if (!core_rst_n || (test_mode && !capture_clocks) || !monitors_on) begin
            drop_partial_packet();
        end else begin
            if (held_valid) begin
                if (!m_tvalid)
                    fail("m_axis_tvalid fell before the beat moved");
                else if (m_tdata !== held_tdata || m_tkeep !== held_tkeep ||
                         m_tuser !== held_tuser || m_tlast !== held_tlast)
                    fail("m_axis outputs changed while the beat was stalled");
            end
            if (m_tvalid && m_tready) begin
                result_beat();
            end else if (packet_beats != 0 && !packet_in_gap) begin
                packet_gap_runs++;
                packet_in_gap = 1'b1;
            end
            held_valid = m_tvalid && !m_tready;
            held_tdata = m_tdata;
            held_tkeep = m_tkeep;
            held_tuser = m_tuser;
            held_tlast = m_tlast;
        end
    end

    always @(negedge core_rst_n) begin
        #0.001;
        if (monitors_on && !test_mode && (in_tready != 2'b00 || m_tvalid))
            fail($sformatf("handshake outputs not low at once when core_rst_n fell (tready %b, m_axis_tvalid %b)",
                           in_tready, m_tvalid));
    end

    // Register-domain checks
    int reg_quiet_edges = 3;

    always @(posedge reg_clk) begin
        if (!reg_rst_n)
            reg_quiet_edges = 0;
        else if (reg_quiet_edges < 3)
            reg_quiet_edges++;

        if (monitors_on && !test_mode) begin
            if (reg_quiet_edges <= 2 && reg_ack)
                fail("reg_ack high during reg reset or before the second edge after it");
            if (!reg_ack && reg_rdata != 32'h0)
                fail($sformatf("reg_rdata %08h outside reg_ack", reg_rdata));
            if (reg_ack && !reg_req)
                fail("reg_ack with no request");
        end
    end

    always @(negedge reg_rst_n) begin
        #0.001;
        if (monitors_on && !test_mode && (reg_ack || reg_rdata != 32'h0))
            fail("reg_ack or reg_rdata not low at once when reg_rst_n fell");
    end

    // Tester's frame slot, counted as the design's ring counts it
    int tester_slot = 0;
    real slot_edge_ns = 0.0;
    logic last_scan_en = 1'b0;

    always @(posedge test_clk) begin
        tester_slot = test_mode ? (tester_slot + 1) % 5 : 0;
        slot_edge_ns = $realtime;
    end

    // scan_en timing
    // Capture mode times a change of scan_en only from 0.5 ns after the rising
    // test_clk edge of slot 4. The scan_en budgets of both capture SDCs and the
    // top's hold multicycle rest on it. Any other change, or scan_en high in
    // mission mode, fails.
    always @(scan_en or test_mode) begin : scan_en_slot4_check
        real offset_ns;
        offset_ns = $realtime - slot_edge_ns;
        if (test_mode !== 1'b1 && scan_en !== 1'b0)
            fail($sformatf("scan_en_slot4_check: scan_en is %b while test_mode is %b", scan_en, test_mode));
        else if (test_mode === 1'b1 && scan_en !== last_scan_en &&
                 (tester_slot != 4 || offset_ns < 0.499 || offset_ns > 0.501))
            fail($sformatf("scan_en_slot4_check: scan_en changed to %b in slot %0d, %0.3f ns after its test_clk edge, only slot 4 at 0.500 ns is timed",
                           scan_en, tester_slot, offset_ns));
        last_scan_en = scan_en;
    end

    // Register host
    // Tasks drive a short skew after the clock edge. Verilator applies a
    // non-blocking write made from a task right after @(posedge) before the
    // design samples that edge, so writing at the edge itself would race.
    real drive_skew = 0.25;
    bit request_kept = 1'b0;
    real transfer_start_ns = 0.0;
    real transfer_end_ns = 0.0;

    function automatic int address_domain(logic [7:0] address);
        if (address[7:2] <= 6'd3)
            return 0;
        if (address[7:2] <= 6'd9)
            return 1;
        return 2;
    endfunction

    // One process performs every transfer, and tasks post requests to it.
    // The simulator inlines a task at every call site, so keeping the
    // handshake in one place keeps the generated code small.
    bit host_write;
    logic [7:0] host_address;
    logic [31:0] host_wdata;
    bit host_keep;
    bit host_start_now;
    logic [31:0] host_rdata;
    bit host_completed;
    int host_posted = 0;
    int host_served = 0;

    initial begin
        int reset_mark;
        int core_mark;
        int cycles;
        int domain;
        forever begin
            wait (host_posted != host_served);
            if (request_kept) begin
                #(drive_skew);
            end else if (!host_start_now) begin
                @(posedge reg_clk);
                #(drive_skew);
            end
            reg_req = 1'b1;
            reg_we = host_write;
            reg_addr = host_address;
            reg_wdata = host_wdata;
            transfer_start_ns = $realtime;
            reset_mark = reg_reset_serial;
            core_mark = core_reset_serial;
            host_completed = 1'b0;
            host_rdata = '0;
            if (host_write && host_address[7:2] == ADDR_QUEUE_PUSH[7:2])
                push_in_progress = 1'b1;
            forever begin
                @(posedge reg_clk);
                if (reg_reset_serial != reset_mark)
                    break;
                if (reg_ack) begin
                    host_completed = 1'b1;
                    host_rdata = reg_rdata;
                    break;
                end
                if ($realtime - transfer_start_ns > 4000.0) begin
                    fail($sformatf("register transfer to %02h never completed", host_address));
                    break;
                end
            end
            push_in_progress = 1'b0;
            transfer_end_ns = $realtime;
            request_kept = host_keep && host_completed;
            if (host_completed && host_write && host_address[7:2] == ADDR_TILE_OP[7:2])
                staged_op = int'(host_wdata[1:0]);
            if (host_completed && host_write && host_address[7:2] == ADDR_TILE_LEN_A[7:2])
                staged_len[0] = int'(host_wdata[10:0]);
            if (host_completed && host_write && host_address[7:2] == ADDR_TILE_LEN_B[7:2])
                staged_len[1] = int'(host_wdata[10:0]);

            // Latency in reg_clk cycles, from the edge that drove the request.
            // A register-domain answer may take two cycles from that edge or
            // two cycles after the request is sampled.
            cycles = int'((transfer_end_ns - transfer_start_ns) / reg_period);
            domain = address_domain(host_address);
            if (host_completed && core_mark == core_reset_serial && core_rst_n && !host_start_now && !test_mode) begin
                if (cycles > reg_latency_max[domain])
                    reg_latency_max[domain] = cycles;
                if (cycles < reg_latency_min[domain])
                    reg_latency_min[domain] = cycles;
                if (domain == 0 && (cycles < 2 || cycles > 3))
                    fail($sformatf("register %02h answered in %0d reg_clk cycles, expected 2 or 3",
                                   host_address, cycles));
                if (domain != 0 && (cycles < 2 || cycles > 16))
                    fail($sformatf("register %02h answered in %0d reg_clk cycles, expected about 8",
                                   host_address, cycles));
            end
            if (!request_kept && reg_reset_serial == reset_mark) begin
                #(drive_skew);
                reg_req = 1'b0;
            end
            host_served++;
        end
    end

    // With keep_request the request stays high after the edge, and the next
    // transfer starts at that same edge. A register reset abandons the
    // transfer (completed = 0).
    task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit completed,
                                input bit keep_request = 1'b0, input bit start_now = 1'b0);
        if (host_posted != host_served)
            fail("bench issued two register transfers at once");
        host_write = write;
        host_address = address;
        host_wdata = wdata;
        host_keep = keep_request;
        host_start_now = start_now;
        host_posted++;
        wait (host_posted == host_served);
        rdata = host_rdata;
        completed = host_completed;
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] wdata, input bit keep_request = 1'b0);
        logic [31:0] unused;
        bit completed;
        reg_transfer(1'b1, address, wdata, unused, completed, keep_request);
        if (!completed)
            fail($sformatf("write to %02h did not complete", address));
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata, input bit keep_request = 1'b0);
        bit completed;
        reg_transfer(1'b0, address, 32'h0, rdata, completed, keep_request);
        if (!completed)
            fail($sformatf("read of %02h did not complete", address));
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)",
                           what, address, value, expected, mask));
    endtask

    // Writes only the staging registers that differ, then pushes
    task automatic push_descriptor(input int op, input int len_a, input int len_b, input bit accepted = 1'b1);
        if (staged_op != op)
            reg_write(ADDR_TILE_OP, 32'(op));
        if (staged_len[0] != len_a)
            reg_write(ADDR_TILE_LEN_A, 32'(len_a));
        if (staged_len[1] != len_b)
            reg_write(ADDR_TILE_LEN_B, 32'(len_b));
        if (accepted)
            descriptor_credit++;
        reg_write(ADDR_QUEUE_PUSH, 32'h0);
    endtask

    task automatic push_tile(tile_c t);
        push_descriptor(t.op, t.desc_len[0], t.desc_len[1]);
    endtask

    // Resets
    function automatic void forget_core_state();
        for (int s = 0; s < 2; s++) begin
            drive_q[s].delete();
            flush_request[s] = 1'b1;
        end
        expect_q.delete();
        drop_partial_packet();
        descriptor_credit = push_in_progress ? 1 : 0;
        packets_seen = 0;
        flagged_seen = 0;
        last_sent_serial = -1;
        expect_ready_high = 1'b0;
        expect_ready_low = 1'b0;
    endfunction

    // Keeps reset and mode changes at least 40 ps away from every clock edge
    function automatic real edge_distance(real period, real phase);
        real half = period / 2.0;
        real offset = $realtime - phase;
        real phase_in = offset - half * $floor(offset / half);
        return phase_in < half - phase_in ? phase_in : half - phase_in;
    endfunction

    task automatic clear_of_edges();
        while (edge_distance(core_period, 0.0) < 0.04 || edge_distance(reg_period, reg_phase) < 0.04 ||
               (test_clk_running && edge_distance(test_period, test_phase) < 0.04))
            #0.05;
    endtask

    real core_fall_ns = 0.0;
    real reg_fall_ns = 0.0;
    bit ack_at_core_fall = 1'b0;

    task automatic core_reset_fall();
        clear_of_edges();
        core_fall_ns = $realtime;
        ack_at_core_fall = reg_ack;
        core_rst_n = 1'b0;
        core_reset_serial++;
        forget_core_state();
    endtask

    task automatic core_reset_rise();
        clear_of_edges();
        core_rst_n = 1'b1;
        core_rise_ns = $realtime;
    endtask

    task automatic reg_reset_fall();
        clear_of_edges();
        reg_fall_ns = $realtime;
        reg_rst_n = 1'b0;
        reg_reset_serial++;
        reg_req = 1'b0;
        request_kept = 1'b0;
        staged_op = 0;
        staged_len = '{0, 0};
    endtask

    task automatic reg_reset_rise();
        clear_of_edges();
        reg_rst_n = 1'b1;
    endtask

    // Moves to a point inside a core_clk or reg_clk cycle, away from both edges
    task automatic inside_core_cycle();
        @(posedge core_clk);
        #(core_period * timing_fraction(0.15, 0.85));
    endtask

    task automatic inside_reg_cycle();
        @(posedge reg_clk);
        #(reg_period * timing_fraction(0.1, 0.9));
    endtask

    task automatic power_on_reset();
        #0.2;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #0.5;
        monitors_on = 1'b1;
        repeat (CORE_RESET_CYCLES + 4)
            @(posedge core_clk);
        repeat (REG_RESET_CYCLES)
            @(posedge reg_clk);
        inside_core_cycle();
        core_reset_rise();
        inside_reg_cycle();
        reg_reset_rise();
        repeat (3)
            @(posedge reg_clk);
    endtask

    // Power-on with both resets at their minimum lengths, then a read of
    // each domain in the first reg_clk cycle after the register reset ends
    task automatic power_on_minimum();
        logic [31:0] value;
        bit completed;
        real fall_ns;
        #0.2;
        fall_ns = $realtime;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #0.5;
        monitors_on = 1'b1;
        #(CORE_RESET_CYCLES * core_period - 0.5);
        core_reset_rise();
        if ($realtime < fall_ns + REG_RESET_CYCLES * reg_period)
            #(fall_ns + REG_RESET_CYCLES * reg_period - $realtime);
        reg_reset_rise();
        reg_transfer(1'b0, ADDR_ID, 32'h0, value, completed, 1'b0, 1'b1);
        if (!completed || value != ID_VALUE)
            fail($sformatf("ID read right after the power-on reset: completed %0d, value %08h", completed, value));
        reg_transfer(1'b0, ADDR_STATUS, 32'h0, value, completed, 1'b0, 1'b1);
        if (!completed || value != 32'h0)
            fail($sformatf("STATUS read right after the power-on reset: completed %0d, value %08h", completed, value));
    endtask

    task automatic core_cycles(input int count);
        repeat (count)
            @(posedge core_clk);
    endtask

    task automatic reg_cycles(input int count);
        repeat (count)
            @(posedge reg_clk);
    endtask

    // Tile construction
    function automatic entry_t posting(logic [31:0] doc_id);
        return tile_c::posting(doc_id);
    endfunction

    function automatic beat_t make_beat(entry_t entries [$], logic user, logic last);
        return tile_c::make_beat(entries, user, last);
    endfunction

    function automatic tile_c random_tile(int op, int len_a, int len_b, int match_pct,
                                          int gap_max = 64, int id_mode = 0);
        return tile_c::random(op, len_a, len_b, match_pct, gap_max, id_mode);
    endfunction

    // Queues a tile's beats on both inputs and its packet in the scoreboard
    function automatic void send_tile(tile_c t, bit expect_packet = 1'b1);
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < t.beats[s].size(); k++) begin
                beat_t b = t.beats[s][k];
                b.prev = last_sent_serial;
                drive_q[s].push_back(b);
            end
        end
        last_sent_serial = t.serial;
        if (expect_packet)
            expect_q.push_back(t);
    endfunction

    // Sends every tile at once and keeps at most depth descriptors queued ahead
    task automatic run_tiles(tile_c tiles [$], int depth = 4);
        int base = tiles_started;
        foreach (tiles[i])
            send_tile(tiles[i]);
        for (int i = 0; i < tiles.size(); i++) begin
            while (tiles_started - base < i - depth + 1)
                @(posedge core_clk);
            push_tile(tiles[i]);
        end
    endtask

    task automatic wait_streams_idle(input real timeout_ns = 200000.0);
        real start = $realtime;
        while ((drive_q[0].size() != 0 || drive_q[1].size() != 0 || in_tvalid != 2'b00) &&
               $realtime - start < timeout_ns)
            @(posedge core_clk);
        if (drive_q[0].size() != 0 || drive_q[1].size() != 0 || in_tvalid != 2'b00)
            fail($sformatf("input beats not taken (%0d on A and %0d on B left)",
                           drive_q[0].size(), drive_q[1].size()));
    endtask

    task automatic wait_results(input real timeout_ns = 200000.0);
        real start = $realtime;
        while (expect_q.size() != 0 && $realtime - start < timeout_ns)
            @(posedge core_clk);
        if (expect_q.size() != 0) begin
            fail($sformatf("%0d result packets missing, the first for tile %0d",
                           expect_q.size(), expect_q[0].serial));
            expect_q.delete();
        end
        core_cycles(64);
    endtask

    // Largest interval between successive result tlasts, from tile first + 1 on
    function automatic longint largest_interval(tile_c tiles [$], int first, int last);
        longint worst = 0;
        for (int i = first + 1; i <= last; i++)
            if (tiles[i].done && tiles[i - 1].done && tiles[i].tlast_cycle - tiles[i - 1].tlast_cycle > worst)
                worst = tiles[i].tlast_cycle - tiles[i - 1].tlast_cycle;
        return worst;
    endfunction

    `include "chamoli_pmu_tests.svh"

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.0;
        tile_c::data_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
        for (int k = 0; k < test_name.len(); k++)
            tile_c::data_state = (tile_c::data_state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
        if (tile_c::data_state == 0)
            tile_c::data_state = 1;
        timing_state ^= tile_c::data_state;
        watchdog_ns = run_limit_ns(test_name);
        reg_phase = 0.3 + 4.4 * ((real'(seed) * 0.6180339887) - $floor(real'(seed) * 0.6180339887));

        fork
            forever begin
                #(core_period / 2.0);
                if (!capture_clocks)
                    core_clk = ~core_clk;
            end
            begin
                #(reg_phase);
                forever begin
                    #(reg_period / 2.0);
                    if (!capture_clocks)
                        reg_clk = ~reg_clk;
                end
            end
            begin
                #(watchdog_ns);
                $display("ERROR at %0.3f ns: watchdog expired in run %s", $realtime, test_name);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        $display("run %s seed %0d core_clk %0.3f ns reg_clk phase %0.3f ns", test_name, seed, core_period, reg_phase);
        if (test_name == "reset")
            power_on_minimum();
        else
            power_on_reset();
        case (test_name)
            "workload":  run_workload();
            "intersect": run_intersect();
            "lopsided":  run_lopsided();
            "andnot":    run_andnot();
            "random":    run_random();
            "short":     run_short();
            "framing":   run_framing();
            "queue":     run_queue();
            "regs":      run_regs();
            "reset":     run_reset();
            "testmode":  run_testmode();
            default:     fail($sformatf("unknown run '%s'", test_name));
        endcase

        $display("register latency in reg_clk cycles: reg domain %0d..%0d, core domain %0d..%0d",
                 reg_latency_min[0], reg_latency_max[0], reg_latency_min[1], reg_latency_max[1]);
        $display("core cycles %0d, result packets since the last core reset %0d", core_cycle, packets_seen);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    end

endmodule
