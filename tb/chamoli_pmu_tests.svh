// Runs of the chamoli_pmu testbench, included in chamoli_pmu_tb

// Watchdog limits in simulated ns
function automatic real run_limit_ns(string name);
    case (name)
        "random":   return 400000.0;
        "reset":    return 300000.0;
        "framing":  return 300000.0;
        "short":    return 300000.0;
        default:    return 200000.0;
    endcase
endfunction

// Idle register state against the bench's own count of packets
task automatic check_idle_registers(input logic [31:0] status_expected, input string what);
    reg_expect(ADDR_TILE_COUNT, 32'(packets_seen), {what, ", TILE_COUNT"});
    reg_expect(ADDR_ERROR_COUNT, 32'(flagged_seen), {what, ", ERROR_COUNT"});
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, {what, ", QUEUE_LEVEL"});
    reg_expect(ADDR_STATUS, status_expected, {what, ", STATUS"});
endtask

task automatic clear_block();
    reg_write(ADDR_CONTROL, 32'h1);
    descriptor_credit = 0;
endtask

function automatic real start_ns(tile_c t);
    if (!first_beat_ns.exists(t.serial)) begin
        fail($sformatf("tile %0d never started", t.serial));
        return 0.0;
    end
    return first_beat_ns[t.serial];
endfunction

// Back-to-back full union tiles, the power workload
task automatic run_workload();
    tile_c tiles [$];
    for (int i = 0; i < 10; i++)
        tiles.push_back(random_tile(OP_OR, MAX_LEN, MAX_LEN, data_range(20, 40)));
    run_tiles(tiles);
    wait_results();
    $display("FIGURE steady_start_ns %0d", longint'($ceil(start_ns(tiles[2]))));
    $display("FIGURE steady_end_ns %0d", longint'($floor(start_ns(tiles[9]))));
    $display("FIGURE union_tile_cycles %0d", largest_interval(tiles, 0, 9));
    $display("FIGURE cycles %0d", tiles[9].tlast_cycle - first_beat_cycle[tiles[0].serial]);
    check_idle_registers(32'h0, "after the workload");
endtask

// Back-to-back full intersections, the throughput goal
task automatic run_intersect();
    tile_c tiles [$];
    for (int i = 0; i < 11; i++)
        tiles.push_back(random_tile(OP_AND, MAX_LEN, MAX_LEN, data_range(30, 70)));
    run_tiles(tiles);
    wait_results();
    for (int i = 1; i < tiles.size(); i++)
        $display("tile %0d: %0d result entries, %0d cycles after the previous tlast",
                 i, tiles[i].result.size(), tiles[i].tlast_cycle - tiles[i - 1].tlast_cycle);
    $display("FIGURE intersect_tile_cycles %0d", largest_interval(tiles, 0, tiles.size() - 1));
    check_idle_registers(32'h0, "after the intersections");
endtask

// A lopsided full tile: A dense where B is sparse, quarter by quarter
function automatic tile_c lopsided_tile(int variant);
    tile_c t = new(OP_AND, MAX_LEN, MAX_LEN);
    int both [4] = '{120, 120, 120, 120};
    int only_a [4];
    int only_b [4];
    if (variant == 0) begin
        only_a = '{540, 180, 540, 180};
        only_b = '{180, 540, 180, 540};
    end else begin
        only_a = '{1000, 140, 160, 140};
        only_b = '{140, 160, 140, 1000};
    end
    t.fill_quarters(both, only_a, only_b);
    t.finish();
    return t;
endfunction

// Two full lists with no common doc ID, laid out so that lane 1 receives
// its own 15 skip intervals of each list plus the 31-posting tail of
// B interval 14, which the skip tables place on the wrong side of D1.
function automatic tile_c distinct_tile();
    tile_c t = new(OP_OR, MAX_LEN, MAX_LEN);
    longint unsigned region = 64'h1_0000;
    longint unsigned base = 2 * longint'(data_range(0, 32'h7000_0000 / 2));
    for (int i = 0; i < 60; i++) begin
        longint unsigned start = base + longint'(i) * region;
        for (int k = 0; k < 32; k++)
            t.list[0].push_back(posting(32'(start + 2 * (64 * k + data_range(0, 63)))));
        for (int k = 0; k < 32; k++) begin
            if (i == 14 && k != 0)
                t.list[1].push_back(posting(32'(start + region + 1 + 2 * (64 * k + data_range(0, 63)))));
            else
                t.list[1].push_back(posting(32'(start + region / 2 + 1 + 2 * (64 * k + data_range(0, 63)))));
        end
    end
    t.finish();
    return t;
endfunction

// Full lists sent as A's first 15 skip intervals, all of B, then the rest of
// A. The middle boundary (rank 60) is B[45], and its search settles only in
// the sixth compare, on the upper candidate, where A[15] must lose the final
// pick to B[45]. Taking A[15] instead would move 15 skip intervals of B into
// lane 1 and overflow it.
function automatic tile_c late_settle_tile(int op);
    tile_c t = new(op, MAX_LEN, MAX_LEN);
    label_queue_t labels;
    for (int k = 0; k < 480; k++)
        labels.push_back(0);
    for (int k = 0; k < MAX_LEN; k++)
        labels.push_back(1);
    for (int k = 480; k < MAX_LEN; k++)
        labels.push_back(0);
    t.place(labels, 64, 0);
    t.finish();
    return t;
endfunction

task automatic run_lopsided();
    tile_c tiles [$];
    tile_c wide [$];
    for (int i = 0; i < 4; i++)
        tiles.push_back(random_tile(OP_AND, MAX_LEN, MAX_LEN, 25));
    for (int i = 0; i < 5; i++)
        tiles.push_back(lopsided_tile(i % 2));
    run_tiles(tiles);
    wait_results();
    $display("FIGURE even_tile_cycles %0d", largest_interval(tiles, 0, 3));
    $display("FIGURE lopsided_tile_cycles %0d", largest_interval(tiles, 4, 8));

    // Drain rate on a lane near 992 results
    for (int i = 0; i < 2; i++)
        wide.push_back(distinct_tile());
    run_tiles(wide);
    wait_results();
    foreach (wide[i]) begin
        $display("union of distinct lists: %0d beats, %0d gaps while the packet was open",
                 wide[i].out_beats, wide[i].out_gap_runs);
        if (wide[i].out_beats != 960)
            fail($sformatf("tile %0d: %0d result beats, expected 960", wide[i].serial, wide[i].out_beats));
        if (wide[i].out_gap_runs > 3)
            fail($sformatf("tile %0d: drain paused %0d times inside the packet with m_axis_tready high, at most 3 lane changes allowed",
                           wide[i].serial, wide[i].out_gap_runs));
    end

    // Middle boundary settled in the last compare
    wide.delete();
    wide.push_back(late_settle_tile(OP_OR));
    wide.push_back(late_settle_tile(OP_AND));
    run_tiles(wide);
    wait_results();

    check_idle_registers(32'h0, "after the lopsided tiles");
endtask

// AND-NOT over a range of overlaps
task automatic run_andnot();
    tile_c tiles [$];
    int pct [4] = '{0, 25, 50, 100};
    foreach (pct[i])
        tiles.push_back(random_tile(OP_ANDNOT, MAX_LEN, MAX_LEN, pct[i]));
    tiles.push_back(random_tile(OP_ANDNOT, 600, MAX_LEN, 100));
    tiles.push_back(random_tile(OP_ANDNOT, MAX_LEN, 700, 100));
    tiles.push_back(random_tile(OP_ANDNOT, MAX_LEN, 0, 0));
    tiles.push_back(random_tile(OP_ANDNOT, 0, MAX_LEN, 0));
    tiles.push_back(random_tile(OP_ANDNOT, 0, 0, 0));
    tiles.push_back(random_tile(OP_ANDNOT, 1, 1, 100));
    tiles.push_back(random_tile(OP_ANDNOT, 5, 3, 100, 1));
    for (int i = 0; i < 4; i++)
        tiles.push_back(random_tile(OP_ANDNOT, data_range(1, MAX_LEN), data_range(1, MAX_LEN),
                                    data_range(0, 100), data_range(1, 5000)));
    run_tiles(tiles);
    wait_results();
    check_idle_registers(32'h0, "after the AND-NOT tiles");
endtask

// Random operators, lengths, overlaps, gaps and back-pressure
function automatic tile_c random_mix_tile();
    int op = data_range(0, 2);
    int len [2];
    int match_pct;
    int gap_max;
    int id_mode = 0;
    int gaps [6] = '{1, 2, 16, 300, 100000, 2000000};
    for (int s = 0; s < 2; s++) begin
        int pick = data_range(0, 9);
        if (pick < 2)
            len[s] = data_range(0, 4);
        else if (pick < 4)
            len[s] = data_range(1, 128);
        else if (pick < 8)
            len[s] = data_range(0, MAX_LEN);
        else
            len[s] = MAX_LEN;
    end
    match_pct = data_range(0, 9) == 0 ? 100 : data_range(0, 100);
    gap_max = gaps[data_range(0, 5)];
    if (data_range(0, 9) == 0)
        id_mode = data_range(1, 2);
    return random_tile(op, len[0], len[1], match_pct, gap_max, id_mode);
endfunction

task automatic run_random();
    tile_c tiles [$];
    bit traffic_done = 1'b0;
    int count = 24;
    int sent_before;
    logic [31:0] value;
    tile_c::input_noise = 1'b1;
    for (int i = 0; i < count; i++)
        tiles.push_back(random_mix_tile());
    fork
        begin
            int base = tiles_started;
            foreach (tiles[i])
                send_tile(tiles[i]);
            for (int i = 0; i < count; i++) begin
                int depth = timing_range(1, 4);
                while (tiles_started - base < i - depth + 1)
                    @(posedge core_clk);
                if (timing_pct(15))
                    core_cycles(timing_range(1, 600));
                push_tile(tiles[i]);
                if (timing_pct(30)) begin
                    reg_read(ADDR_QUEUE_LEVEL, value);
                    if (value > 4)
                        fail($sformatf("QUEUE_LEVEL reads %0d", value));
                    reg_expect(ADDR_STATUS, 32'h0, "STATUS during random traffic", ST_STICKY | ST_HALTED);
                    sent_before = packets_seen;
                    reg_read(ADDR_TILE_COUNT, value);
                    if (value < sent_before || value > packets_seen)
                        fail($sformatf("TILE_COUNT reads %0d while %0d to %0d packets were sent", value,
                                       sent_before, packets_seen));
                end
            end
            wait_results(400000.0);
            traffic_done = 1'b1;
        end
        begin
            while (!traffic_done) begin
                gap_pct[0] = timing_pct(30) ? 0 : timing_range(0, 60);
                gap_pct[1] = timing_pct(30) ? 0 : timing_range(0, 60);
                ready_pct = timing_pct(25) ? 100 : timing_range(20, 100);
                core_cycles(timing_range(50, 1500));
            end
        end
    join
    gap_pct = '{0, 0};
    ready_pct = 100;
    check_idle_registers(32'h0, "after random traffic");
endtask

// Short lists, skip counts 0 to 4 and the lengths around a skip interval
task automatic run_short();
    tile_c tiles [$];
    int pair_a [$] = '{32, 0, 32, 64, 0, 33, 96, 65, 1, 33, 64, 128, 97, 0, 31,
                       1, MAX_LEN, 31, MAX_LEN, 32, MAX_LEN, 33, MAX_LEN, 0};
    int pair_b [$] = '{0, 32, 32, 0, 33, 1, 0, 0, 64, 33, 64, 0, 1, 128, 33,
                       MAX_LEN, 1, MAX_LEN, 31, MAX_LEN, 33, 32, 0, MAX_LEN};
    int op = 0;
    tile_c::input_noise = 1'b1;
    for (int a = 0; a <= 4; a++)
        for (int b = 0; b <= 4; b++) begin
            pair_a.push_back(a);
            pair_b.push_back(b);
        end
    foreach (pair_a[i]) begin
        tiles.push_back(random_tile(op, pair_a[i], pair_b[i], data_range(0, 100), data_range(1, 40)));
        op = (op + 1) % 3;
    end

    // Every operator on the smallest lists, and at the ends of the doc-ID range
    for (int o = 0; o < 3; o++) begin
        tiles.push_back(random_tile(o, 1, 1, 100));
        tiles.push_back(random_tile(o, 1, 1, 0));
        tiles.push_back(random_tile(o, 0, 0, 0));
        tiles.push_back(random_tile(o, 4, 4, 100, 1, 1));
        tiles.push_back(random_tile(o, 4, 4, 50, 1, 2));
        tiles.push_back(random_tile(o, 33, 1, 100, 3, 2));
        tiles.push_back(random_tile(o, 1, 33, 100, 3, 1));
    end

    // Empty results
    tiles.push_back(random_tile(OP_AND, 40, 50, 0));
    tiles.push_back(random_tile(OP_AND, 20, 0, 0));
    tiles.push_back(random_tile(OP_AND, 0, 20, 0));
    tiles.push_back(random_tile(OP_ANDNOT, 30, 60, 100));
    tiles.push_back(random_tile(OP_ANDNOT, 0, 20, 0));
    tiles.push_back(random_tile(OP_ANDNOT, 33, 33, 100));
    tiles.push_back(random_tile(OP_OR, 0, 0, 0));

    gap_pct = '{10, 10};
    ready_pct = 70;
    run_tiles(tiles);
    wait_results();
    gap_pct = '{0, 0};
    ready_pct = 100;
    foreach (tiles[i])
        if (tiles[i].result.size() == 0 && tiles[i].out_beats != 1)
            fail($sformatf("tile %0d: empty result sent as %0d beats", tiles[i].serial, tiles[i].out_beats));
    check_idle_registers(32'h0, "after the short tiles");
endtask

// One framing error on list s, then the documented recovery
task automatic framing_case(input int kind, input int s);
    tile_c bad;
    tile_c follow;
    tile_c good;
    int other = 1 - s;
    int len = 300;
    int sent_len;
    int skip_beats;
    int halted_level = 1;
    logic [31:0] frame_bit = (s == 0) ? ST_FRAME_A : ST_FRAME_B;
    entry_t part [$];
    beat_t extra;

    case (kind)
        1:  len = 200;
        2:  len = 64;
        3:  len = 100;
        6:  len = 0;
        10: len = 100;
        11: len = 250;
        13: len = 0;
        default: len = 300;
    endcase
    sent_len = (kind == 10) ? 104 : len;
    bad = new(data_range(0, 2), 0, 0);
    bad.desc_len[s] = sent_len;
    bad.desc_len[other] = data_range(0, 400);
    bad.fill_lists(data_range(0, 100), 50);
    bad.finish();
    bad.desc_len[s] = len;
    bad.flagged = 1'b1;
    skip_beats = (len + 127) / 128;

    case (kind)
        // skip beat among the postings
        0: begin
            extra = bad.beats[s][0];
            extra.first = 1'b0;
            bad.beats[s].insert(skip_beats + 5, extra);
        end
        // postings start while a skip beat is still due
        1: bad.beats[s].delete(1);
        // a third skip entry for 64 postings
        2: begin
            bad.beats[s][0].keep[23:16] = 8'hFF;
            bad.beats[s][0].data[191:128] = {16'h0, 16'd64, bad.list[s][63][31:0] + 32'd1};
        end
        // three skip entries for 100 postings
        3: bad.beats[s][0].keep[31:24] = 8'h00;
        // early tlast, the rest of the list never sent
        4: begin
            bad.beats[s][skip_beats + 39].last = 1'b1;
            while (bad.beats[s].size() > skip_beats + 40)
                bad.beats[s].delete(skip_beats + 40);
        end
        // missing tlast, the next tile follows on both inputs
        5: bad.beats[s][bad.beats[s].size() - 1].last = 1'b0;
        // empty list sent as a beat with entries
        6: begin
            part.push_back(posting(32'h100));
            part.push_back(posting(32'h200));
            bad.beats[s][0] = make_beat(part, 1'b0, 1'b1);
        end
        // three entries in a posting beat before the last
        7: bad.beats[s][skip_beats + 10].keep[31:24] = 8'h00;
        // three entries in the first of three skip beats
        8: bad.beats[s][0].keep[31:24] = 8'h00;
        // entries 0, 1 and 3 present
        9: bad.beats[s][skip_beats + 7].keep[23:16] = 8'h00;
        // 104 postings against a length of 100, tlast on the 104th
        10: ;
        // missing tlast, the input then stops
        11: bad.beats[s][bad.beats[s].size() - 1].last = 1'b0;
        // a posting beat with no entries
        12: bad.beats[s][skip_beats + 6].keep = 32'h0;
        // empty list preceded by a skip beat
        13: begin
            part.push_back({16'h0, 16'h0, 32'h300});
            bad.beats[s].push_front(make_beat(part, 1'b1, 1'b0));
        end
        // a fourth skip beat for 300 postings
        14: begin
            part.push_back({16'h0, 16'd320, bad.list[s][len - 1][31:0] + 32'd1});
            bad.beats[s].insert(skip_beats, make_beat(part, 1'b1, 1'b0));
        end
        default: fail($sformatf("no framing case %0d", kind));
    endcase
    for (int k = 0; k < bad.beats[s].size(); k++) begin
        bad.beats[s][k].tile = bad.serial;
        bad.beats[s][k].first = (k == 0);
    end

    push_tile(bad);
    send_tile(bad);
    if (kind == 5) begin
        follow = random_tile(data_range(0, 2), data_range(200, 600), data_range(200, 600), 50);
        push_tile(follow);
        follow.discard_beats();
        send_tile(follow, 1'b0);
        halted_level = 2;
    end

    // Flagged packet, then halt and discard
    wait_results();
    wait_streams_idle();
    $display("framing case %0d on list %s: flagged packet of %0d beats", kind, s == 0 ? "A" : "B", bad.out_beats);
    expect_ready_high = 1'b1;
    reg_expect(ADDR_STATUS, frame_bit | ST_HALTED, $sformatf("framing case %0d on list %0d", kind, s),
               ST_STICKY | ST_HALTED);
    part.delete();
    part.push_back(posting(32'h40));
    for (int t = 0; t < 2; t++) begin
        drive_q[t].push_back(make_beat(part, 1'b1, 1'b0));
        drive_q[t].push_back(make_beat(part, 1'b0, 1'b0));
        drive_q[t].push_back(make_beat(part, 1'b0, 1'b1));
        part.delete();
        drive_q[t].push_back(make_beat(part, 1'b0, 1'b1));
    end
    push_descriptor(OP_OR, 1, 1);
    wait_streams_idle();
    core_cycles(40);
    reg_expect(ADDR_QUEUE_LEVEL, 32'(halted_level), $sformatf("framing case %0d, queue while halted", kind));
    reg_expect(ADDR_STATUS, frame_bit | ST_HALTED, $sformatf("framing case %0d, halted", kind),
               ST_STICKY | ST_HALTED);

    // CLEAR, then status and counters
    expect_ready_high = 1'b0;
    clear_block();
    reg_expect(ADDR_STATUS, frame_bit, $sformatf("framing case %0d after CLEAR", kind), ST_STICKY | ST_HALTED);
    reg_write(ADDR_STATUS, ST_STICKY);
    reg_expect(ADDR_STATUS, 32'h0, $sformatf("framing case %0d after the flags were cleared", kind));
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, $sformatf("framing case %0d, queue after CLEAR", kind));
    reg_expect(ADDR_ERROR_COUNT, 32'(flagged_seen), $sformatf("framing case %0d, ERROR_COUNT", kind));
    reg_expect(ADDR_TILE_COUNT, 32'(packets_seen), $sformatf("framing case %0d, TILE_COUNT", kind));

    // A good tile, checked in full
    last_sent_serial = -1;
    good = random_tile(data_range(0, 2), data_range(1, MAX_LEN), data_range(1, MAX_LEN), data_range(0, 100));
    push_tile(good);
    send_tile(good);
    wait_results();
endtask

// An inconsistent skip table puts every posting in one lane
task automatic overflow_case();
    tile_c bad = new(OP_OR, MAX_LEN, MAX_LEN);
    tile_c good;
    tile_c lane_two;
    bad.fill_lists(480, 64);
    bad.finish();
    for (int s = 0; s < 2; s++)
        for (int k = 0; k < 15; k++)
            for (int i = 0; i < 4; i++)
                bad.beats[s][k].data[64*i +: 32] = 32'(4 * k + i);
    bad.flagged = 1'b1;
    push_tile(bad);
    send_tile(bad);
    wait_results();
    reg_expect(ADDR_STATUS, ST_OVERFLOW, "lane overflow", ST_STICKY | ST_HALTED);

    // No halt, so the next tile runs without CLEAR
    good = random_tile(OP_AND, MAX_LEN, MAX_LEN, 40);
    push_tile(good);
    send_tile(good);
    wait_results();
    reg_write(ADDR_STATUS, ST_OVERFLOW);
    check_idle_registers(32'h0, "after the overflow");

    // Lane 2 overflow where A runs into B's rows at A word 200
    // The skip tables put 21 of 33 entries below every posting and the rest
    // above, so boundaries 1 and 2 fall below the lists and boundary 3 above,
    // and lane 2 receives 204 words of A and 56 of B, 260 words in a 256-word
    // store. A meets B's lowest row in a row where bit 1 is set.
    lane_two = new(OP_OR, 816, 224);
    lane_two.fill_lists(100, 64);
    lane_two.finish();
    if (lane_two.list[0][0][31:0] < 64 || lane_two.list[1][0][31:0] < 64 ||
        lane_two.list[0][815][31:0] > 32'hFFFF_FEFF || lane_two.list[1][223][31:0] > 32'hFFFF_FEFF)
        fail("lane 2 overflow tile: doc IDs overlap the skip values");
    for (int s = 0; s < 2; s++)
        for (int e = 0; e < (s == 0 ? 26 : 7); e++)
            lane_two.beats[s][e / 4].data[64 * (e % 4) +: 32] =
                s == 1 ? 32'(2 * e + 1) : e < 14 ? 32'(2 * e + 2) : 32'hFFFF_FF00 + 32'(e);
    lane_two.flagged = 1'b1;
    push_tile(lane_two);
    send_tile(lane_two);
    wait_results();
    reg_expect(ADDR_STATUS, ST_OVERFLOW, "lane 2 overflow", ST_STICKY | ST_HALTED);
    reg_write(ADDR_STATUS, ST_OVERFLOW);
endtask

task automatic run_framing();
    tile_c first;
    first = random_tile(OP_AND, 500, 700, 50);
    push_tile(first);
    send_tile(first);
    wait_results();
    for (int kind = 0; kind <= 14; kind++)
        framing_case(kind, kind % 2);
    framing_case(4, 0);
    framing_case(5, 1);
    overflow_case();
    check_idle_registers(32'h0, "after the framing errors");
endtask

// Tile queue: operators queued ahead, starvation, a full queue, bad descriptors
task automatic run_queue();
    tile_c mixed [$];
    tile_c starved;
    tile_c late [$];
    tile_c held [$];
    tile_c refused;
    tile_c running;
    tile_c next;
    tile_c queued;
    int bad_ops [5] = '{3, 0, 1, 2, 3};
    int bad_len_a [5] = '{10, 1921, 10, 2047, 1921};
    int bad_len_b [5] = '{10, 10, 1921, 0, 1921};
    int taken [2];

    // AND, OR and AND-NOT queued before any data
    mixed.push_back(random_tile(OP_AND, MAX_LEN, MAX_LEN, 50));
    mixed.push_back(random_tile(OP_OR, 1000, 1500, 30));
    mixed.push_back(random_tile(OP_ANDNOT, MAX_LEN, 800, 60));
    mixed.push_back(random_tile(OP_AND, 500, MAX_LEN, 80));
    foreach (mixed[i])
        push_tile(mixed[i]);
    reg_expect(ADDR_QUEUE_LEVEL, 32'd4, "four descriptors queued ahead");
    foreach (mixed[i])
        send_tile(mixed[i]);
    wait_results();

    // Data waiting with no descriptor
    starved = random_tile(OP_OR, 700, 900, 40);
    taken = beats_taken;
    send_tile(starved);
    core_cycles(4);
    expect_ready_low = 1'b1;
    core_cycles(300);
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "starved queue");
    reg_expect(ADDR_STATUS, 32'h0, "starved queue, nothing running");
    if (beats_taken[0] != taken[0] || beats_taken[1] != taken[1])
        fail("beats taken with no descriptor queued");
    expect_ready_low = 1'b0;
    push_tile(starved);
    wait_results();

    // The second tile's descriptor comes after the first tile has finished
    late.push_back(random_tile(OP_AND, MAX_LEN, MAX_LEN, 50));
    late.push_back(random_tile(OP_OR, 1200, 1300, 20));
    push_tile(late[0]);
    send_tile(late[0]);
    send_tile(late[1]);
    while (!late[0].done)
        @(posedge core_clk);
    core_cycles(8);
    expect_ready_low = 1'b1;
    core_cycles(200);
    expect_ready_low = 1'b0;
    if (tile_started.exists(late[1].serial))
        fail("second tile started before its descriptor was pushed");
    push_tile(late[1]);
    wait_results();

    // A push to a full queue is refused
    for (int i = 0; i < 4; i++)
        held.push_back(random_tile(data_range(0, 2), data_range(100, 600), data_range(100, 600), 50));
    foreach (held[i])
        push_tile(held[i]);
    refused = random_tile(OP_OR, 5, 5, 0);
    push_descriptor(refused.op, 5, 5, 1'b0);
    reg_expect(ADDR_STATUS, ST_PUSH_FULL, "push to a full queue", ST_STICKY | ST_HALTED);
    reg_expect(ADDR_QUEUE_LEVEL, 32'd4, "push to a full queue");
    foreach (held[i])
        send_tile(held[i]);
    wait_results();
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "queue after the held tiles");
    send_tile(refused);
    core_cycles(8);
    expect_ready_low = 1'b1;
    core_cycles(200);
    expect_ready_low = 1'b0;
    push_tile(refused);
    wait_results();
    reg_write(ADDR_STATUS, ST_PUSH_FULL);
    reg_expect(ADDR_STATUS, 32'h0, "PUSH_FULL cleared");

    // Bad descriptors are refused
    for (int i = 0; i < 5; i++) begin
        push_descriptor(bad_ops[i], bad_len_a[i], bad_len_b[i], 1'b0);
        reg_expect(ADDR_STATUS, ST_BAD_DESC, $sformatf("bad descriptor %0d", i), ST_STICKY | ST_HALTED);
        reg_expect(ADDR_QUEUE_LEVEL, 32'h0, $sformatf("bad descriptor %0d", i));
        reg_write(ADDR_STATUS, ST_BAD_DESC);
        reg_expect(ADDR_STATUS, 32'h0, "BAD_DESC cleared");
    end

    // Staging rewritten while a tile runs (DR-1)
    running = random_tile(OP_AND, MAX_LEN, MAX_LEN, 50);
    push_tile(running);
    send_tile(running);
    while (!tile_started.exists(running.serial))
        @(posedge core_clk);
    reg_write(ADDR_TILE_OP, OP_OR);
    reg_write(ADDR_TILE_LEN_A, 32'd10);
    reg_write(ADDR_TILE_LEN_B, 32'd20);
    next = random_tile(OP_OR, 10, 20, 50);
    push_tile(next);
    queued = random_tile(OP_ANDNOT, 900, 1000, 50);
    push_tile(queued);
    reg_write(ADDR_TILE_OP, OP_AND);
    reg_write(ADDR_TILE_LEN_A, 32'd1);
    reg_write(ADDR_TILE_LEN_B, 32'd1);
    send_tile(next);
    send_tile(queued);
    wait_results();
    check_idle_registers(32'h0, "after the queue run");
endtask

// Register map, access rules and counters
task automatic run_regs();
    logic [7:0] staging [3] = '{ADDR_TILE_OP, ADDR_TILE_LEN_A, ADDR_TILE_LEN_B};
    logic [31:0] widths [3] = '{32'h3, 32'h7FF, 32'h7FF};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
    logic [31:0] value;
    tile_c tiles [$];
    tile_c broken;
    tile_c slow;
    bit completed;

    // ID and address decoding
    for (int low = 0; low < 4; low++)
        reg_expect(8'(low), ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // Staging registers
    foreach (staging[r])
        foreach (patterns[p]) begin
            reg_write(staging[r], patterns[p]);
            reg_expect(staging[r], patterns[p] & widths[r], "staging register");
        end
    reg_write(ADDR_TILE_OP + 8'd3, 32'h2);
    reg_expect(ADDR_TILE_OP, 32'h2, "TILE_OP written at byte 3");
    reg_write(ADDR_TILE_LEN_B + 8'd1, 32'h123);
    reg_expect(ADDR_TILE_LEN_B + 8'd2, 32'h123, "TILE_LEN_B through byte addresses");

    // Core registers at rest
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL at rest");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at rest");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL reads 0");
    reg_expect(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT at rest");
    reg_expect(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT at rest");
    reg_expect(ADDR_QUEUE_PUSH, 32'h0, "QUEUE_PUSH read");
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "a read of QUEUE_PUSH pushes nothing");
    reg_write(ADDR_QUEUE_LEVEL, 32'hFFFF_FFFF);
    reg_write(ADDR_TILE_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after a write");
    reg_expect(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT after a write");
    reg_expect(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones at rest");

    // Unmapped addresses
    for (int address = 8'h28; address <= 8'hFF; address += 4) begin
        logic [7:0] byte_address = 8'(address) | 8'(data_range(0, 3));
        reg_write(byte_address, 32'hFFFF_FFFF);
        reg_expect(byte_address, 32'h0, $sformatf("unmapped address %02h", byte_address));
    end
    reg_expect(ADDR_TILE_OP, 32'h2, "TILE_OP after unmapped writes");
    reg_expect(ADDR_TILE_LEN_A, 32'h0, "TILE_LEN_A after unmapped writes");
    reg_expect(ADDR_TILE_LEN_B, 32'h123, "TILE_LEN_B after unmapped writes");
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after unmapped writes");

    // W1C and read-only status bits
    push_descriptor(3, 10, 10, 1'b0);
    for (int i = 0; i < 4; i++)
        push_descriptor(OP_AND, 10, 10);
    push_descriptor(OP_AND, 10, 10, 1'b0);
    reg_expect(ADDR_STATUS, ST_PUSH_FULL | ST_BAD_DESC, "PUSH_FULL and BAD_DESC");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, ST_PUSH_FULL | ST_BAD_DESC, "STATUS after writing 0");
    reg_write(ADDR_STATUS, ST_FRAME_A | ST_FRAME_B | ST_OVERFLOW | ST_HALTED | ST_BUSY | 32'hFFFF_FE00);
    reg_expect(ADDR_STATUS, ST_PUSH_FULL | ST_BAD_DESC, "STATUS after writing other bits");
    reg_write(ADDR_STATUS, ST_PUSH_FULL);
    reg_expect(ADDR_STATUS, ST_BAD_DESC, "STATUS after clearing PUSH_FULL");
    reg_write(ADDR_STATUS, ST_BAD_DESC);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing BAD_DESC");
    reg_expect(ADDR_QUEUE_LEVEL, 32'd4, "QUEUE_LEVEL with four queued");
    clear_block();
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after CLEAR");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after CLEAR");

    // Back-to-back transfers with reg_req held
    reg_write(ADDR_TILE_OP, 32'h2, 1'b1);
    reg_write(ADDR_TILE_LEN_A, 32'd100, 1'b1);
    reg_read(ADDR_TILE_OP, value, 1'b1);
    if (value != 32'h2)
        fail($sformatf("held request: TILE_OP reads %08h", value));
    reg_read(ADDR_TILE_LEN_A, value, 1'b1);
    if (value != 32'd100)
        fail($sformatf("held request: TILE_LEN_A reads %08h", value));
    reg_write(ADDR_TILE_LEN_B, 32'd5, 1'b1);
    reg_read(ADDR_ID, value, 1'b1);
    if (value != ID_VALUE)
        fail($sformatf("held request: ID reads %08h", value));
    reg_read(ADDR_QUEUE_LEVEL, value, 1'b1);
    if (value != 32'h0)
        fail($sformatf("held request: QUEUE_LEVEL reads %08h", value));
    descriptor_credit++;
    reg_write(ADDR_QUEUE_PUSH, 32'h0, 1'b1);
    reg_read(ADDR_QUEUE_LEVEL, value, 1'b1);
    if (value != 32'h1)
        fail($sformatf("held request: QUEUE_LEVEL after a push reads %08h", value));
    reg_read(8'h80, value, 1'b1);
    if (value != 32'h0)
        fail($sformatf("held request: unmapped address reads %08h", value));
    reg_read(ADDR_TILE_LEN_B, value);
    if (value != 32'd5)
        fail($sformatf("held request: TILE_LEN_B reads %08h", value));

    // Tiles and the two counters
    tiles.push_back(random_tile(OP_ANDNOT, 100, 5, 100));
    send_tile(tiles[0]);
    for (int i = 1; i < 4; i++) begin
        tiles.push_back(random_tile(i % 3, data_range(1, 300), data_range(1, 300), 50));
        push_tile(tiles[i]);
        send_tile(tiles[i]);
    end
    wait_results();
    reg_expect(ADDR_TILE_COUNT, 32'd4, "TILE_COUNT after four tiles");
    reg_expect(ADDR_ERROR_COUNT, 32'd0, "ERROR_COUNT after four good tiles");

    // BUSY while a packet waits on m_axis_tready
    slow = random_tile(OP_OR, 400, 400, 10);
    ready_pct = 0;
    push_tile(slow);
    send_tile(slow);
    wait_streams_idle();
    core_cycles(100);
    reg_expect(ADDR_STATUS, ST_BUSY, "BUSY while a packet is held");
    ready_pct = 100;
    wait_results();
    reg_expect(ADDR_STATUS, 32'h0, "BUSY after the packet");

    // A framing error counts in both counters
    broken = new(OP_AND, 40, 40);
    broken.fill_lists(20);
    broken.finish();
    broken.desc_len[1] = 36;
    broken.flagged = 1'b1;
    push_tile(broken);
    send_tile(broken);
    wait_results();
    wait_streams_idle();
    reg_expect(ADDR_TILE_COUNT, 32'd6, "TILE_COUNT after a flagged packet");
    reg_expect(ADDR_ERROR_COUNT, 32'd1, "ERROR_COUNT after a flagged packet");
    reg_write(ADDR_STATUS, ST_HALTED | ST_BUSY);
    reg_expect(ADDR_STATUS, ST_FRAME_B | ST_HALTED, "HALTED ignores writes");
    reg_write(ADDR_STATUS, ST_FRAME_B);
    reg_expect(ADDR_STATUS, ST_HALTED, "FRAME_B cleared, HALTED stays until CLEAR");
    clear_block();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after CLEAR");
    last_sent_serial = -1;
    tiles.delete();
    tiles.push_back(random_tile(OP_OR, 300, 200, 30));
    run_tiles(tiles);
    wait_results();
    check_idle_registers(32'h0, "at the end of the register run");
endtask

// Resets
task automatic wait_packet_beats(input int count);
    real start = $realtime;
    while (packet_beats < count && $realtime - start < 20000.0)
        @(posedge core_clk);
    if (packet_beats < count)
        fail("result packet never reached the point chosen for the reset");
endtask

// Core reset in mid-traffic, with a push in flight and the next tile waiting
task automatic reset_core_mid_traffic();
    tile_c tiles [$];
    tile_c after;
    ready_pct = 70;
    for (int i = 0; i < 3; i++)
        tiles.push_back(random_tile(OP_OR, MAX_LEN, MAX_LEN, 30));
    run_tiles(tiles);
    wait_packet_beats(200);
    reg_write(ADDR_TILE_OP, OP_AND);
    reg_write(ADDR_TILE_LEN_A, 32'd40);
    reg_write(ADDR_TILE_LEN_B, 32'd52);
    after = random_tile(OP_AND, 40, 52, 50);
    @(posedge reg_clk);
    fork
        begin
            descriptor_credit++;
            reg_write(ADDR_QUEUE_PUSH, 32'h0, 1'b0);
        end
        begin
            @(posedge reg_clk);
            #(reg_period * timing_fraction(0.2, 0.8));
            core_reset_fall();
            send_tile(after);
            #(CORE_RESET_CYCLES * core_period);
            core_reset_rise();
        end
    join
    if (transfer_end_ns < core_rise_ns)
        fail("push held over a core reset completed before the reset ended");
    wait_results();
    ready_pct = 100;
    reg_expect(ADDR_TILE_OP, OP_AND, "TILE_OP kept over a core reset");
    reg_expect(ADDR_TILE_LEN_A, 32'd40, "TILE_LEN_A kept over a core reset");
    reg_expect(ADDR_TILE_LEN_B, 32'd52, "TILE_LEN_B kept over a core reset");
    check_idle_registers(32'h0, "after a core reset in mid-traffic");
    if (packets_seen != 1)
        fail($sformatf("%0d packets after the core reset, expected only the held tile's", packets_seen));
endtask

// Core resets at several points of a full tile, each followed by a good tile
task automatic reset_core_in_tile();
    tile_c tiles [$];
    for (int point = 0; point < 5; point++) begin
        tiles.delete();
        tiles.push_back(random_tile(OP_OR, MAX_LEN, MAX_LEN, 30));
        run_tiles(tiles);
        core_cycles(700 + 200 * point);
        inside_core_cycle();
        core_reset_fall();
        #(CORE_RESET_CYCLES * core_period);
        core_reset_rise();
        core_cycles(4);
        tiles.delete();
        tiles.push_back(random_tile(data_range(0, 2), data_range(100, MAX_LEN), data_range(100, MAX_LEN), 40));
        run_tiles(tiles);
        wait_results();
        check_idle_registers(32'h0, $sformatf("after a core reset %0d cycles into a tile", 700 + 200 * point));
    end
endtask

// Core reset while idle, and a core-register read in the first cycle after it
task automatic reset_core_access_after();
    logic [31:0] value;
    bit completed;
    inside_core_cycle();
    core_reset_fall();
    #(CORE_RESET_CYCLES * core_period);
    core_reset_rise();
    reg_transfer(1'b0, ADDR_TILE_COUNT, 32'h0, value, completed, 1'b0, 1'b1);
    if (!completed || value != 32'h0)
        fail($sformatf("TILE_COUNT read right after a core reset: completed %0d, value %08h", completed, value));
endtask

// Register reset in mid-traffic: the core keeps running
task automatic reset_reg_mid_traffic();
    tile_c tiles [$];
    logic [31:0] value;
    bit completed;
    bit aborted_done;
    ready_pct = 80;
    for (int i = 0; i < 3; i++)
        tiles.push_back(random_tile(OP_AND, MAX_LEN, MAX_LEN, 50));
    run_tiles(tiles);
    reg_write(ADDR_TILE_OP, OP_ANDNOT);
    reg_write(ADDR_TILE_LEN_A, 32'd77);
    reg_write(ADDR_TILE_LEN_B, 32'd99);
    core_cycles(300);
    @(posedge reg_clk);
    #(drive_skew);
    fork
        reg_transfer(1'b1, ADDR_TILE_LEN_A, 32'd5, value, aborted_done, 1'b0, 1'b1);
        begin
            #(reg_period * timing_fraction(1.1, 1.9));
            reg_reset_fall();
            #(REG_RESET_CYCLES * reg_period);
            reg_reset_rise();
        end
    join
    if (aborted_done)
        fail("a register write completed although reg_rst_n fell before its acknowledge");
    reg_transfer(1'b0, ADDR_ID, 32'h0, value, completed, 1'b0, 1'b1);
    if (!completed || value != ID_VALUE)
        fail($sformatf("ID read right after a register reset: completed %0d, value %08h", completed, value));
    reg_expect(ADDR_TILE_OP, 32'h0, "TILE_OP after a register reset");
    reg_expect(ADDR_TILE_LEN_A, 32'h0, "TILE_LEN_A after a register reset");
    reg_expect(ADDR_TILE_LEN_B, 32'h0, "TILE_LEN_B after a register reset");
    wait_results();
    ready_pct = 100;
    check_idle_registers(32'h0, "after a register reset in mid-traffic");
endtask

// Baseline length in reg_clk cycles of one core-register transfer
task automatic transfer_cycles(input bit write, output int cycles);
    logic [31:0] value;
    bit completed;
    @(posedge reg_clk);
    #(drive_skew);
    if (write)
        descriptor_credit++;
    reg_transfer(write, write ? ADDR_QUEUE_PUSH : ADDR_QUEUE_LEVEL, 32'h0, value, completed, 1'b0, 1'b1);
    cycles = int'((transfer_end_ns - transfer_start_ns) / reg_period + 0.49);
endtask

// core_rst_n falls in each reg_clk cycle of a core-register write or read
task automatic sweep_core_reset(input bit write);
    int cycles;
    logic [31:0] value;
    logic [31:0] level;
    bit completed;
    bit in_progress;
    bit ack_at_fall;
    real fall_ns;
    real begun_ns;
    real ended_ns;
    clear_block();
    if (!write) begin
        push_descriptor(OP_AND, 10, 10);
        push_descriptor(OP_AND, 10, 10);
    end
    transfer_cycles(write, cycles);
    for (int k = 0; k <= cycles; k++) begin
        clear_block();
        if (!write) begin
            push_descriptor(OP_AND, 10, 10);
            push_descriptor(OP_AND, 10, 10);
        end
        @(posedge reg_clk);
        #(drive_skew);
        fork
            begin
                if (write)
                    descriptor_credit++;
                reg_transfer(write, write ? ADDR_QUEUE_PUSH : ADDR_QUEUE_LEVEL, 32'h0, value, completed, 1'b0, 1'b1);
            end
            begin
                #(reg_period * (real'(k) + timing_fraction(0.15, 0.85)));
                core_reset_fall();
                fall_ns = core_fall_ns;
                ack_at_fall = ack_at_core_fall;
                #(CORE_RESET_CYCLES * core_period);
                core_reset_rise();
            end
        join
        begun_ns = transfer_start_ns;
        ended_ns = transfer_end_ns;
        in_progress = fall_ns < ended_ns;
        if (!completed)
            fail($sformatf("core reset in cycle %0d: transfer never completed", k));
        if (in_progress && !ack_at_fall && ended_ns < core_rise_ns)
            fail($sformatf("core reset in cycle %0d: transfer completed while the core was in reset", k));
        reg_read(ADDR_QUEUE_LEVEL, level);
        if (write) begin
            if (in_progress && !ack_at_fall && level != 32'd1)
                fail($sformatf("core reset in cycle %0d of a push: QUEUE_LEVEL %0d, the push must be carried out once after the reset",
                               k, level));
            if (!in_progress && level != 32'd0)
                fail($sformatf("core reset after a push: QUEUE_LEVEL %0d, expected 0", level));
            if (in_progress && ack_at_fall && level > 32'd1)
                fail($sformatf("core reset in the acknowledge cycle of a push: QUEUE_LEVEL %0d", level));
            descriptor_credit = int'(level);
        end else begin
            if (in_progress && value != 32'd2 && value != 32'd0)
                fail($sformatf("core reset in cycle %0d of a QUEUE_LEVEL read: read %0d, expected 2 or 0", k, value));
            if (!in_progress && value != 32'd2)
                fail($sformatf("QUEUE_LEVEL read before a core reset: %0d, expected 2", value));
            if (level != 32'd0)
                fail($sformatf("QUEUE_LEVEL %0d after a core reset", level));
        end
        $display("core reset %0.1f reg_clk cycles into a %s: completed at %0.1f ns, reset ended at %0.1f ns, %s %0d",
                 (fall_ns - begun_ns) / reg_period, write ? "push" : "read", ended_ns, core_rise_ns,
                 write ? "level" : "value", write ? level : value);
    end
    clear_block();
endtask

// reg_rst_n falls in each reg_clk cycle of a core-register write or read.
// A push that the port took before the fall is made once, without an
// acknowledge, and one it had not taken is not made. Every fall stays at
// least 0.5 ns from a reg_clk edge, because a fall inside the window of the
// edge that takes the request may give either outcome.
task automatic sweep_reg_reset(input bit write);
    int cycles;
    logic [31:0] value;
    logic [31:0] level;
    bit completed;
    bit after_done;
    bit taken;
    real fall_ns;
    real begun_ns;
    real edge_ns;
    clear_block();
    if (!write) begin
        push_descriptor(OP_AND, 10, 10);
        push_descriptor(OP_AND, 10, 10);
    end
    transfer_cycles(write, cycles);
    for (int k = 0; k <= cycles; k++) begin
        clear_block();
        push_descriptor(OP_AND, 10, 10);
        push_descriptor(OP_AND, 10, 10);
        @(posedge reg_clk);
        edge_ns = $realtime;
        #(drive_skew);
        fork
            begin
                if (write)
                    descriptor_credit++;
                reg_transfer(write, write ? ADDR_QUEUE_PUSH : ADDR_QUEUE_LEVEL, 32'h0, value, completed, 1'b0, 1'b1);
            end
            begin
                #(reg_period * (real'(k) + timing_fraction(0.15, 0.85)));
                reg_reset_fall();
                fall_ns = reg_fall_ns;
                #(REG_RESET_CYCLES * reg_period);
                reg_reset_rise();
            end
        join
        begun_ns = transfer_start_ns;
        taken = fall_ns > edge_ns + reg_period;
        if (completed && transfer_end_ns > fall_ns)
            fail($sformatf("register reset in cycle %0d: transfer completed during the reset", k));

        // First transfer after the reset, in its first cycle
        reg_transfer(1'b0, ADDR_QUEUE_LEVEL, 32'h0, level, after_done, 1'b0, 1'b1);
        if (!after_done)
            fail("first transfer after a register reset did not complete");
        if (write) begin
            if (completed && level != 32'd3)
                fail($sformatf("push completed before a register reset: QUEUE_LEVEL %0d, expected 3", level));
            if (!completed && level != (taken ? 32'd3 : 32'd2))
                fail($sformatf("register reset in cycle %0d of a push %s: QUEUE_LEVEL %0d, expected %0d",
                               k, taken ? "already taken" : "not yet taken", level, taken ? 3 : 2));
            descriptor_credit = int'(level);
        end else begin
            if (completed && value != 32'd2)
                fail($sformatf("QUEUE_LEVEL read before a register reset: %0d", value));
            if (level != 32'd2)
                fail($sformatf("register reset in cycle %0d of a read: QUEUE_LEVEL then reads %0d, expected 2", k, level));
        end
        $display("register reset %0.1f reg_clk cycles into a %s: %s, level after %0d",
                 (fall_ns - begun_ns) / reg_period, write ? "push" : "read",
                 completed ? "completed before the reset" : taken ? "cut after it was taken" : "cut before it was taken",
                 level);
    end
    clear_block();
endtask

// reg_rst_n falls in each third of a reg_clk cycle of a push, from its
// request until after its acknowledge would have come. The host rewrites the
// staging registers and repeats the push only where the port had not taken
// it (the fall came before the first reg_clk edge after the request), and two
// tiles then show that each descriptor was queued exactly once. Every fall is
// at least a drive skew away from a reg_clk edge.
task automatic step_reg_reset_push();
    int cycles;
    int span;
    int errors_before;
    tile_c first;
    tile_c second;
    logic [31:0] value;
    logic [31:0] level;
    bit completed;
    bit after_done;
    bit taken;
    bit repeated;
    real edge_ns;
    real fall_ns;
    real rise_ns;
    real offset;
    real first_write;
    string what;
    string outcome;
    clear_block();
    transfer_cycles(1'b1, cycles);
    clear_block();
    span = 3 * (cycles + 1);
    for (int k = 0; k <= span; k++) begin
        errors_before = error_count;

        // Empty queue, tile 1 staged
        clear_block();
        reg_write(ADDR_STATUS, ST_STICKY);
        reg_write(ADDR_TILE_OP, OP_OR);
        reg_write(ADDR_TILE_LEN_A, 32'd5);
        reg_write(ADDR_TILE_LEN_B, 32'd3);

        // Push cut by the register reset
        @(posedge reg_clk);
        edge_ns = $realtime;
        #(drive_skew);
        fork
            reg_transfer(1'b1, ADDR_QUEUE_PUSH, 32'h0, value, completed, 1'b0, 1'b1);
            begin
                wait (reg_req);
                #(reg_period * real'(k) / 3.0);
                reg_reset_fall();
                fall_ns = reg_fall_ns;
                #(REG_RESET_CYCLES * reg_period);
                reg_reset_rise();
                rise_ns = $realtime;
            end
        join
        offset = (fall_ns - transfer_start_ns) / reg_period;
        taken = fall_ns > edge_ns + reg_period;
        repeated = !completed && !taken;
        if (completed)
            what = "acknowledged, not repeated";
        else if (taken)
            what = "taken, not repeated";
        else
            what = "not taken, repeated";
        descriptor_credit = (completed || taken) ? 1 : 0;

        // Recovery, from the first cycle after the reset
        reg_transfer(1'b1, ADDR_TILE_OP, 32'(OP_OR), value, after_done, 1'b0, 1'b1);
        if (!after_done)
            fail($sformatf("register reset %0.2f reg_clk cycles into a push: first write after it did not complete",
                           offset));
        first_write = (transfer_end_ns - rise_ns) / reg_period;
        reg_write(ADDR_TILE_LEN_A, 32'd5);
        reg_write(ADDR_TILE_LEN_B, 32'd3);
        reg_expect(ADDR_TILE_OP, OP_OR, "TILE_OP rewritten after a register reset");
        reg_expect(ADDR_TILE_LEN_A, 32'd5, "TILE_LEN_A rewritten after a register reset");
        reg_expect(ADDR_TILE_LEN_B, 32'd3, "TILE_LEN_B rewritten after a register reset");
        if (repeated)
            push_descriptor(OP_OR, 5, 3);
        reg_read(ADDR_QUEUE_LEVEL, level);
        if (level != 32'd1)
            fail($sformatf("register reset %0.2f reg_clk cycles into a push (%s): QUEUE_LEVEL %0d, expected 1",
                           offset, what, level));

        // Both tiles against their own descriptors
        first = random_tile(OP_OR, 5, 3, 50);
        second = random_tile(OP_AND, 12, 15, 50);
        push_descriptor(OP_AND, 12, 15);
        send_tile(first);
        send_tile(second);
        wait_results(5000.0);
        check_idle_registers(32'h0, $sformatf("register reset %0.2f reg_clk cycles into a push", offset));

        if (error_count == errors_before)
            outcome = "both tiles right";
        else
            outcome = "wrong";
        $display("register reset %0.2f reg_clk cycles into a push: %s, first write after it in %0.1f reg_clk cycles, %s",
                 offset, what, first_write, outcome);

        // A wrong step can leave the block halted or a tile waiting, so the
        // next step starts from a core reset
        if (error_count != errors_before) begin
            fail($sformatf("register reset %0.2f reg_clk cycles into a push (%s): wrong outcome", offset, what));
            inside_core_cycle();
            core_reset_fall();
            #(CORE_RESET_CYCLES * core_period);
            core_reset_rise();
            core_cycles(4);
        end
    end
    clear_block();
endtask

// A push taken by the port and held over a core reset, with a register reset
// whose fall is stepped in 0.4 ns steps from 13 ns before to 13 ns after the
// core reset's release. Interface, Resets: the resets overlap, and the cut
// push is dropped, where reg_rst_n falls before the second rising reg_clk edge
// after core_rst_n rises; where it falls after that edge, the held push is
// made once. The core reset falls 0.5 to 4.5 ns after the edge that takes the
// push, before the core side can make it, and lasts 16 to 19 core_clk cycles.
task automatic step_reset_release_push();
    logic [31:0] value;
    logic [31:0] level;
    bit completed;
    real take_ns;
    real core_low;
    real second_edge_ns;
    real offset;
    int expected;
    clear_block();
    for (int k = 0; k <= 65; k++) begin
        clear_block();
        reg_write(ADDR_STATUS, ST_STICKY);
        reg_write(ADDR_TILE_OP, OP_OR);
        reg_write(ADDR_TILE_LEN_A, 32'd3);
        reg_write(ADDR_TILE_LEN_B, 32'd2);
        core_low = core_period * real'(16 + k % 4);
        second_edge_ns = 0.0;
        @(posedge reg_clk);
        #(drive_skew);
        fork
            reg_transfer(1'b1, ADDR_QUEUE_PUSH, 32'h0, value, completed, 1'b0, 1'b1);
            begin
                wait (reg_req);
                @(posedge reg_clk);
                take_ns = $realtime;
                #(0.5 + 0.5 * real'(k % 9));
                core_reset_fall();
                fork
                    begin
                        #(core_low);
                        core_reset_rise();
                        @(posedge reg_clk);
                        @(posedge reg_clk);
                        second_edge_ns = $realtime;
                    end
                    begin
                        #(core_low - 13.0 + 0.4 * real'(k));
                        reg_reset_fall();
                        #(REG_RESET_CYCLES * reg_period);
                        reg_reset_rise();
                    end
                join
            end
        join
        offset = reg_fall_ns - core_rise_ns;
        expected = reg_fall_ns > second_edge_ns ? 1 : 0;
        if (completed)
            fail($sformatf("register reset %0.2f ns after the core release: the held push was acknowledged", offset));
        reg_read(ADDR_QUEUE_LEVEL, level);
        $display("register reset %0.2f ns after the core release (%0.2f ns before its second reg_clk edge): QUEUE_LEVEL %0d",
                 offset, second_edge_ns - reg_fall_ns, level);
        if (level != 32'(expected))
            fail($sformatf("register reset %0.2f ns after the core release, %0.2f ns before its second reg_clk edge, into a held push: QUEUE_LEVEL %0d, expected %0d",
                           offset, second_edge_ns - reg_fall_ns, level, expected));
        descriptor_credit = 0;
    end
    clear_block();
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after the held-push steps");
endtask

// Both resets together at their minimum lengths, from a random state
task automatic reset_both(input int trial);
    tile_c tiles [$];
    tile_c broken;
    tile_c fresh;
    logic [31:0] value;
    bit completed;
    bit side_done;
    real core_delay;
    real reg_delay;
    ready_pct = timing_range(30, 100);
    gap_pct[0] = timing_range(0, 30);
    gap_pct[1] = timing_range(0, 30);
    if (trial == 1) begin
        broken = random_tile(OP_OR, 200, 300, 50);
        broken.desc_len[0] = 180;
        broken.flagged = 1'b1;
        push_tile(broken);
        send_tile(broken);
        wait_results();
    end
    for (int i = 0; i < 3; i++)
        tiles.push_back(random_tile(data_range(0, 2), data_range(0, MAX_LEN), data_range(0, MAX_LEN), 40));
    if (trial == 1) begin
        foreach (tiles[i]) begin
            tiles[i].discard_beats();
            send_tile(tiles[i], 1'b0);
            push_tile(tiles[i]);
        end
    end else begin
        run_tiles(tiles);
    end
    if (trial == 2) begin
        push_descriptor(OP_OR, 7, 7);
        push_descriptor(OP_OR, 7, 7, 1'b0);
    end
    reg_write(ADDR_TILE_OP, 32'(data_range(0, 2)));
    reg_write(ADDR_TILE_LEN_A, 32'(data_range(1, MAX_LEN)));
    core_cycles(timing_range(10, 3000));
    fresh = random_tile(OP_OR, data_range(1, 200), data_range(1, 200), 30);
    core_delay = timing_fraction(0.0, 3.0);
    reg_delay = timing_fraction(0.0, 3.0);
    fork
        if (trial == 0)
            reg_transfer(1'b0, ADDR_TILE_COUNT, 32'h0, value, side_done, 1'b0, 1'b0);
        begin
            #(core_delay);
            core_reset_fall();
            send_tile(fresh, 1'b1);
            #(CORE_RESET_CYCLES * core_period);
            core_reset_rise();
        end
        begin
            #(reg_delay);
            reg_reset_fall();
            #(REG_RESET_CYCLES * reg_period);
            reg_reset_rise();
        end
    join
    gap_pct = '{0, 0};
    ready_pct = 100;
    reg_transfer(1'b0, ADDR_ID, 32'h0, value, completed, 1'b0, 1'b1);
    if (!completed || value != ID_VALUE)
        fail($sformatf("ID read right after both resets: completed %0d, value %08h", completed, value));
    reg_expect(ADDR_TILE_OP, 32'h0, "TILE_OP after both resets");
    reg_expect(ADDR_TILE_LEN_A, 32'h0, "TILE_LEN_A after both resets");
    reg_expect(ADDR_TILE_LEN_B, 32'h0, "TILE_LEN_B after both resets");
    reg_expect(ADDR_QUEUE_LEVEL, 32'h0, "QUEUE_LEVEL after both resets");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
    reg_expect(ADDR_TILE_COUNT, 32'h0, "TILE_COUNT after both resets");
    reg_expect(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT after both resets");
    descriptor_credit = 0;
    push_tile(fresh);
    wait_results();
    check_idle_registers(32'h0, $sformatf("after both resets, trial %0d", trial));
endtask

// Core state that a transfer can tell apart from the reset state: kind 0
// queues two descriptors (QUEUE_LEVEL 2), kind 1 sets BAD_DESC, kind 2
// leaves the queue empty for a push
task automatic stage_core_state(input int kind);
    if (kind == 0) begin
        push_descriptor(OP_AND, 10, 10);
        push_descriptor(OP_AND, 10, 10);
    end else if (kind == 1) begin
        push_descriptor(3, 10, 10, 1'b0);
    end
endtask

function automatic logic [7:0] staged_address(int kind);
    return kind == 0 ? ADDR_QUEUE_LEVEL : kind == 1 ? ADDR_STATUS : ADDR_QUEUE_PUSH;
endfunction

function automatic logic [31:0] staged_value(int kind);
    return kind == 0 ? 32'd2 : kind == 1 ? ST_BAD_DESC : 32'd0;
endfunction

// core_rst_n falls in each core_clk cycle of a core-register transfer, at
// the minimum length. A transfer that completed before the fall saw the
// state before the reset. Any other completes only after the reset, within
// READ_AFTER_RESET reg_clk cycles of the rise: a read returns the value after
// the reset and a push is carried out exactly once.
localparam int READ_AFTER_RESET = 7;

task automatic step_core_reset(input bit write);
    int cycles;
    int kind;
    int span;
    int before_count = 0;
    int after_count = 0;
    real worst = 0.0;
    real fall_ns;
    real end_ns;
    logic [31:0] value;
    logic [31:0] level;
    bit completed;
    bit early;
    clear_block();
    reg_write(ADDR_STATUS, ST_STICKY);
    transfer_cycles(write, cycles);
    clear_block();
    span = 5 * cycles + 8;
    for (int k = 0; k <= span; k++) begin
        kind = write ? 2 : k % 2;
        stage_core_state(kind);
        @(posedge reg_clk);
        #(drive_skew);
        fork
            begin
                if (write)
                    descriptor_credit++;
                reg_transfer(write, staged_address(kind), 32'h0, value, completed, 1'b0, 1'b1);
            end
            begin
                #(core_period * (real'(k) + timing_fraction(0.15, 0.85)));
                core_reset_fall();
                fall_ns = core_fall_ns;
                #(CORE_RESET_CYCLES * core_period);
                core_reset_rise();
            end
        join
        end_ns = transfer_end_ns;
        early = completed && end_ns < fall_ns;
        if (!completed) begin
            fail($sformatf("core reset %0d core_clk cycles into a transfer to %02h: never completed", k,
                           staged_address(kind)));
        end else if (early) begin
            before_count++;
            if (!write && value != staged_value(kind))
                fail($sformatf("read of %02h completed before a core reset: %08h, expected %08h",
                               staged_address(kind), value, staged_value(kind)));
        end else begin
            after_count++;
            if (end_ns < core_rise_ns)
                fail($sformatf("core reset %0d core_clk cycles into a transfer to %02h: completed during the reset",
                               k, staged_address(kind)));
            if ((end_ns - core_rise_ns) / reg_period > worst)
                worst = (end_ns - core_rise_ns) / reg_period;
            if (end_ns - core_rise_ns > READ_AFTER_RESET * reg_period)
                fail($sformatf("core reset %0d core_clk cycles into a transfer to %02h: completed %0.1f ns after the reset, more than %0d reg_clk cycles",
                               k, staged_address(kind), end_ns - core_rise_ns, READ_AFTER_RESET));
            if (!write && value != 32'h0)
                fail($sformatf("core reset %0d core_clk cycles into a read of %02h: read %08h, expected the value after the reset, 0",
                               k, staged_address(kind), value));
        end
        if (write) begin
            reg_read(ADDR_QUEUE_LEVEL, level);
            if (level != (early ? 32'd0 : 32'd1))
                fail($sformatf("core reset %0d core_clk cycles into a push that %s: QUEUE_LEVEL %0d, expected %0d",
                               k, early ? "had completed" : "had not completed", level, early ? 0 : 1));
            descriptor_credit = int'(level);
            clear_block();
        end
    end
    $display("core reset stepped over a %s: %0d completed before the reset, %0d after it, the latest %0.2f reg_clk cycles after the rise",
             write ? "push" : "read", before_count, after_count, worst);
endtask

// Both resets fall together, at their minimum lengths, in each core_clk
// cycle of a core-register transfer. The host abandons the transfer unless
// it completed first, the core state is the reset state, and a read in the
// first reg_clk cycle after the register reset ends completes normally.
task automatic step_both_resets(input bit write);
    int cycles;
    int kind;
    int span;
    real fall_ns;
    logic [31:0] value;
    logic [31:0] level;
    bit completed;
    bit after_done;
    clear_block();
    transfer_cycles(write, cycles);
    clear_block();
    span = 5 * cycles + 8;
    for (int k = 0; k <= span; k++) begin
        kind = write ? 2 : k % 2;
        stage_core_state(kind);
        reg_write(ADDR_TILE_LEN_A, 32'(k + 1));
        @(posedge reg_clk);
        #(drive_skew);
        fork
            begin
                if (write)
                    descriptor_credit++;
                reg_transfer(write, staged_address(kind), 32'h0, value, completed, 1'b0, 1'b1);
            end
            begin
                #(core_period * (real'(k) + timing_fraction(0.15, 0.85)));
                clear_of_edges();
                fall_ns = $realtime;
                core_reset_fall();
                reg_reset_fall();
                fork
                    begin
                        #(CORE_RESET_CYCLES * core_period);
                        core_reset_rise();
                    end
                    begin
                        #(REG_RESET_CYCLES * reg_period);
                        reg_reset_rise();
                    end
                join
            end
        join
        if (completed && transfer_end_ns > fall_ns)
            fail($sformatf("both resets %0d core_clk cycles into a transfer to %02h: completed during the resets",
                           k, staged_address(kind)));
        if (completed && !write && value != staged_value(kind))
            fail($sformatf("read of %02h completed before both resets: %08h, expected %08h",
                           staged_address(kind), value, staged_value(kind)));
        reg_transfer(1'b0, ADDR_QUEUE_LEVEL, 32'h0, level, after_done, 1'b0, 1'b1);
        if (!after_done || level != 32'h0)
            fail($sformatf("both resets %0d core_clk cycles into a transfer to %02h: first read after them completed %0d, QUEUE_LEVEL %0d",
                           k, staged_address(kind), after_done, level));
        reg_expect(ADDR_TILE_LEN_A, 32'h0, "TILE_LEN_A after both resets");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
        descriptor_credit = 0;
    end
endtask

// Core resets while lanes load with gaps on both inputs and back-pressure on
// the output, each followed by a good tile
task automatic reset_core_in_gapped_tile();
    tile_c tiles [$];
    for (int point = 0; point < 3; point++) begin
        gap_pct = '{20 * point, 50 - 20 * point};
        ready_pct = 60;
        tiles.delete();
        tiles.push_back(random_tile(OP_AND, MAX_LEN, MAX_LEN, 40));
        run_tiles(tiles);
        core_cycles(300 + 350 * point);
        inside_core_cycle();
        core_reset_fall();
        #(CORE_RESET_CYCLES * core_period);
        core_reset_rise();
        gap_pct = '{0, 0};
        ready_pct = 100;
        core_cycles(4);
        tiles.delete();
        tiles.push_back(random_tile(data_range(0, 2), data_range(100, MAX_LEN), data_range(100, MAX_LEN), 40));
        run_tiles(tiles);
        wait_results();
        check_idle_registers(32'h0, $sformatf("after a core reset %0d cycles into a gapped tile", 300 + 350 * point));
    end
endtask

task automatic run_reset();
    tile_c tiles [$];
    reset_core_mid_traffic();
    reset_core_in_tile();
    reset_core_in_gapped_tile();
    reset_core_access_after();
    reset_reg_mid_traffic();
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    sweep_reg_reset(1'b1);
    sweep_reg_reset(1'b0);
    step_reg_reset_push();
    step_reset_release_push();
    step_core_reset(1'b0);
    step_core_reset(1'b1);
    step_both_resets(1'b0);
    step_both_resets(1'b1);
    for (int trial = 0; trial < 3; trial++)
        reset_both(trial);
    for (int i = 0; i < 2; i++)
        tiles.push_back(random_tile(data_range(0, 2), data_range(1, MAX_LEN), data_range(1, MAX_LEN), 50));
    run_tiles(tiles);
    wait_results();
    check_idle_registers(32'h0, "at the end of the reset run");
endtask

// Test mode: the frame marker, then mission traffic again
task automatic run_testmode();
    tile_c tiles [$];
    bit sample [60];
    int phase = -1;
    int first_low;
    int first_high;

    // Mission traffic with test_clk running
    test_phase = $realtime + timing_fraction(0.1, 1.9);
    test_clk_running = 1'b1;
    fork
        begin
            int slot = 0;
            #(test_phase - $realtime);
            forever begin
                #(test_period / 2.0);
                test_clk = ~test_clk;
                if (test_clk)
                    slot = test_mode ? (slot + 1) % 5 : 0;
                if (capture_clocks) begin
                    core_clk = test_clk && slot == 0;
                    reg_clk = test_clk && slot == 0;
                end
            end
        end
    join_none
    for (int i = 0; i < 2; i++)
        tiles.push_back(random_tile(data_range(0, 2), data_range(1, 400), data_range(1, 400), 50));
    run_tiles(tiles);
    wait_results();

    for (int trial = 0; trial < 3; trial++) begin
        repeat (timing_range(3, 9))
            @(posedge test_clk);
        #(test_period * 0.3);
        clear_of_edges();
        monitors_on = 1'b0;
        test_mode = 1'b1;
        for (int n = 0; n < 60; n++) begin
            @(posedge test_clk);
            sample[n] = test_frame;
            #(drive_skew);
            scan_in = {data_word(), 16'(data_word())};

            // scan_en changes in slot 4 only, and is 0 again before test_mode falls
            if (n == 3 || n == 23 || n == 43 || n == 58) begin
                #(0.5 - drive_skew);
                if (n == 3)
                    scan_en = trial[0];
                else if (n == 58)
                    scan_en = 1'b0;
                else
                    scan_en = ~scan_en;
            end
        end
        first_low = -1;
        for (int n = 0; n < 60 && first_low < 0; n++)
            if (!sample[n])
                first_low = n;
        first_high = -1;
        for (int n = (first_low < 0 ? 60 : first_low); n < 60 && first_high < 0; n++)
            if (sample[n])
                first_high = n;
        if (first_low < 0 || first_low > 8 || first_high < 0) begin
            fail($sformatf("test_frame never settles to one cycle in five (first low %0d, first high %0d)",
                           first_low, first_high));
        end else begin
            for (int n = first_low; n < 60; n++)
                if (sample[n] != (n >= first_high && (n - first_high) % 5 == 0)) begin
                    fail($sformatf("test_frame is %0d in test_clk cycle %0d after test_mode rose", sample[n], n));
                    break;
                end
            if (first_high - first_low > 4)
                fail($sformatf("test_frame low for %0d cycles", first_high - first_low));
            $display("test mode trial %0d: test_frame first high in test_clk cycle %0d", trial, first_high);
            if (phase >= 0 && first_high % 5 != phase)
                fail($sformatf("test_frame phase %0d after test_mode rose, earlier %0d", first_high % 5, phase));
            phase = first_high % 5;
        end
        @(negedge test_clk);
        clear_of_edges();
        test_mode = 1'b0;
        scan_in = '0;
        repeat (12)
            @(posedge test_clk);
    end

    // Tiles in capture through every lane, one cycle per frame
    repeat (3)
        @(posedge test_clk);
    #(test_period * 0.3);
    clear_of_edges();
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b1;
    repeat (12)
        @(posedge test_clk);
    #(test_period * 0.3);
    capture_clocks = 1'b1;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_cycles(2);
    #(test_period * 1.5);
    core_reset_fall();
    reg_reset_fall();
    core_cycles(CORE_RESET_CYCLES);
    #(test_period * 1.5);
    core_reset_rise();
    reg_reset_rise();
    core_cycles(3);
    monitors_on = 1'b1;
    check_idle_registers(32'h0, "in capture after both resets");
    tiles.delete();
    for (int i = 0; i < 3; i++)
        tiles.push_back(random_tile(i, data_range(96, 256), data_range(96, 256), 50));
    ready_pct = 80;
    run_tiles(tiles);
    wait_results(40000.0);
    ready_pct = 100;
    check_idle_registers(32'h0, "in capture after three tiles");
    $display("capture: %0d result packets on test_clk", packets_seen);
    @(negedge test_clk);
    #(test_period * 0.25);
    capture_clocks = 1'b0;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    clear_of_edges();
    test_mode = 1'b0;
    repeat (4)
        @(posedge core_clk);

    // Both resets, then mission traffic again
    inside_core_cycle();
    core_reset_fall();
    reg_reset_fall();
    #0.5;
    monitors_on = 1'b1;
    repeat (CORE_RESET_CYCLES + 2)
        @(posedge core_clk);
    core_reset_rise();
    repeat (REG_RESET_CYCLES)
        @(posedge reg_clk);
    #(reg_period * 0.4);
    reg_reset_rise();
    reg_cycles(3);
    check_idle_registers(32'h0, "after test mode");
    tiles.delete();
    for (int i = 0; i < 3; i++)
        tiles.push_back(random_tile(data_range(0, 2), data_range(0, MAX_LEN), data_range(0, MAX_LEN), 50));
    run_tiles(tiles);
    wait_results();
    check_idle_registers(32'h0, "at the end of the test-mode run");
endtask
