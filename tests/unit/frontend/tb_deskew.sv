// ============================================================================
// tb_deskew.sv
// Two lane units and deskew: pairing, merge order, restarts
// ============================================================================

module tb_deskew;

    import frontend_tx_pkg::*;

    localparam longint MARKER  = LINK_BLOCKS_PER_MARKER;
    localparam int     LINK_ID = 2;

    logic        clk = 1'b0;
    logic        rst_n;
    logic [31:0] line0;
    logic [31:0] line1;
    logic [6:0]  am_age_limit;

    always #5 clk = ~clk;

    int edge_count = 0;
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // ------------------------------------------------------------------------
    // Lane units and deskew
    // ------------------------------------------------------------------------

    logic        lane0_valid;
    logic [63:0] lane0_data;
    logic [1:0]  lane0_type;
    logic [7:0]  lane0_am_lane;
    logic [7:0]  lane0_am_count;
    logic        lane0_locked;
    logic        lane0_lock_lost;
    logic        lane0_header_error;

    logic        lane1_valid;
    logic [63:0] lane1_data;
    logic [1:0]  lane1_type;
    logic [7:0]  lane1_am_lane;
    logic [7:0]  lane1_am_count;
    logic        lane1_locked;
    logic        lane1_lock_lost;
    logic        lane1_header_error;

    logic        block_valid;
    logic [63:0] block_data;
    logic [4:0]  block_index;
    logic        block_event;
    logic        block_pad;
    logic        block_am_first;
    logic        deskew_restart;
    logic        deskew_aligned;
    logic        marker_error;
    logic [7:0]  lane0_am_lane_seen;
    logic [7:0]  lane1_am_lane_seen;

    logic        bist_enable;
    logic        bist_write_enable;
    logic [7:0]  bist_write_address;
    logic [31:0] bist_write_data0;
    logic [31:0] bist_write_data1;
    logic        bist_read_enable;
    logic [7:0]  bist_read_address;
    logic [31:0] ram0_read_data;
    logic [31:0] ram1_read_data;

    dfr_lane u_lane0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .line_data         (line0),
        .lane_valid        (lane0_valid),
        .lane_data         (lane0_data),
        .lane_type         (lane0_type),
        .lane_am_lane      (lane0_am_lane),
        .lane_am_count     (lane0_am_count),
        .lane_locked       (lane0_locked),
        .lane_lock_lost    (lane0_lock_lost),
        .lane_header_error (lane0_header_error)
    );

    dfr_lane u_lane1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .line_data         (line1),
        .lane_valid        (lane1_valid),
        .lane_data         (lane1_data),
        .lane_type         (lane1_type),
        .lane_am_lane      (lane1_am_lane),
        .lane_am_count     (lane1_am_count),
        .lane_locked       (lane1_locked),
        .lane_lock_lost    (lane1_lock_lost),
        .lane_header_error (lane1_header_error)
    );

    dfr_deskew dut (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .link_id                 (2'(LINK_ID)),
        .am_age_limit            (am_age_limit),
        .lane0_valid             (lane0_valid),
        .lane0_data              (lane0_data),
        .lane0_type              (lane0_type),
        .lane0_am_lane           (lane0_am_lane),
        .lane0_am_count          (lane0_am_count),
        .lane0_locked            (lane0_locked),
        .lane0_lock_lost         (lane0_lock_lost),
        .lane1_valid             (lane1_valid),
        .lane1_data              (lane1_data),
        .lane1_type              (lane1_type),
        .lane1_am_lane           (lane1_am_lane),
        .lane1_am_count          (lane1_am_count),
        .lane1_locked            (lane1_locked),
        .lane1_lock_lost         (lane1_lock_lost),
        .block_valid             (block_valid),
        .block_data              (block_data),
        .block_index             (block_index),
        .block_event             (block_event),
        .block_pad               (block_pad),
        .block_am_first          (block_am_first),
        .deskew_restart          (deskew_restart),
        .deskew_aligned          (deskew_aligned),
        .marker_error            (marker_error),
        .lane0_am_lane_seen      (lane0_am_lane_seen),
        .lane1_am_lane_seen      (lane1_am_lane_seen),
        .ram0_bist_enable        (bist_enable),
        .ram0_bist_write_enable  (bist_write_enable),
        .ram0_bist_write_address (bist_write_address),
        .ram0_bist_write_data    (bist_write_data0),
        .ram0_bist_read_enable   (bist_read_enable),
        .ram0_bist_read_address  (bist_read_address),
        .ram0_read_data          (ram0_read_data),
        .ram1_bist_enable        (bist_enable),
        .ram1_bist_write_enable  (bist_write_enable),
        .ram1_bist_write_address (bist_write_address),
        .ram1_bist_write_data    (bist_write_data1),
        .ram1_bist_read_enable   (bist_read_enable),
        .ram1_bist_read_address  (bist_read_address),
        .ram1_read_data          (ram1_read_data)
    );

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #(10 * 200000);
        $display("watchdog: simulation did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    link_tx tx;
    int     errors = 0;
    bit     bad_skew;

    bit     in_sequence;
    bit     tolerating;
    longint tolerate_from;
    longint expect_next;
    longint last_block;
    longint pairings[$];
    int     restarts;
    int     marker_errors;
    int     blocks_out;
    int     tolerated;
    int     lone_markers;
    bit [1:0] restart_due;
    int     lane0_since_marker;
    int     probe_marker;
    int     probe_offset;
    int     probe_restore;
    int     events_seen;
    int     pads_seen;
    int     latency_min;
    int     latency_max;

    task automatic fail(string message);
        errors++;
        if (errors <= 12) begin
            $display("ERROR edge=%0d: %s", edge_count, message);
        end
    endtask

    function automatic int pair_edge(longint g);
        longint partner;
        int     first;
        int     second;
        partner = g ^ 1;
        first   = tx.lane[g[0]].last_edge[tx.position[g]];
        second  = tx.lane[partner[0]].last_edge[tx.position[partner]];
        return (first > second) ? first : second;
    endfunction

    task automatic monitor();
        if (lane0_valid && lane0_type == 2'd1 && !lane1_locked) begin
            lone_markers++;
        end
        // a lock loss restarts two cycles later, a marker error together
        // with its restart
        if (restart_due[1] && !deskew_restart) begin
            fail("no deskew_restart two cycles after a lock loss");
        end
        restart_due = {restart_due[0], lane0_lock_lost | lane1_lock_lost};
        if (marker_error && !deskew_restart) begin
            fail("marker_error without deskew_restart");
        end
        if (deskew_restart) begin
            restarts++;
            if (tolerating) begin
                tolerate_from = -1;
            end
            in_sequence = 1'b0;
            tolerating  = 1'b0;
            if (block_valid) begin
                fail("block_valid together with deskew_restart");
            end
        end
        if (marker_error) begin
            marker_errors++;
        end

        if (block_valid) begin
            longint g;
            g = longint'(block_data[31:0]);
            blocks_out++;
            if (!deskew_aligned) begin
                fail("block_valid while not aligned");
            end
            if (in_sequence && tolerate_from >= 0 && expect_next >= tolerate_from) begin
                tolerating = 1'b1;
            end
            if (tolerating) begin
                tolerated++;
            end else begin
                if (!in_sequence) begin
                    if (!block_am_first || block_index != 5'd0 || g % MARKER != 0) begin
                        fail($sformatf("first block after pairing: block %0d index %0d am_first %0d",
                                       g, block_index, block_am_first));
                    end
                    pairings.push_back(g / MARKER);
                    in_sequence = 1'b1;
                end else if (g != expect_next) begin
                    fail($sformatf("block %0d, expected %0d", g, expect_next));
                end
                if (block_data != data_payload(g)) begin
                    fail($sformatf("block %0d data %h", g, block_data));
                end
                if (block_am_first != (g % MARKER == 0)) begin
                    fail($sformatf("block %0d am_first %0d", g, block_am_first));
                end
                if (longint'(block_index) != (g % MARKER) % 31) begin
                    fail($sformatf("block %0d index %0d", g, block_index));
                end
                if (block_event != tx.event_before.exists(g)) begin
                    fail($sformatf("block %0d event %0d", g, block_event));
                end
                if (block_pad != tx.pad_before.exists(g)) begin
                    fail($sformatf("block %0d pad %0d", g, block_pad));
                end
                if (block_event) events_seen++;
                if (block_pad) pads_seen++;
                if (tx.position.exists(g) && tx.position.exists(g ^ 1)) begin
                    int latency;
                    latency = edge_count - pair_edge(g);
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                end
            end
            expect_next = g + 1;
            last_block  = g;
        end
    endtask

    // ------------------------------------------------------------------------
    // Age limit probe: when lane 1's marker probe_marker reaches the deskew,
    // the limit is set to the number of lane 0 data blocks since lane 0's
    // marker plus probe_offset, and restored a few cycles later.
    // ------------------------------------------------------------------------

    task automatic age_probe();
        if (probe_restore > 0) begin
            probe_restore--;
            if (probe_restore == 0) begin
                am_age_limit = 7'd96;
            end
        end
        if (lane0_valid && lane0_type == 2'd1) begin
            lane0_since_marker = 0;
        end else if (lane0_valid && lane0_type == 2'd0) begin
            lane0_since_marker++;
        end
        if (probe_marker >= 0 && lane1_valid && lane1_type == 2'd1 && int'(lane1_am_count) == probe_marker) begin
            am_age_limit  = 7'(lane0_since_marker + probe_offset);
            probe_restore = 4;
            $display("  lane 1 marker %0d: lane 0 marker is %0d blocks old, limit set to %0d",
                     probe_marker, lane0_since_marker, am_age_limit);
            probe_marker  = -1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run one link stream
    // ------------------------------------------------------------------------

    task automatic run(int prefix0, int prefix1, int limit, int switch_position, int switched_limit);
        int list_end[2];
        tx.index_positions();
        tx.lane[0].prefix_bits = prefix0;
        tx.lane[1].prefix_bits = prefix1;
        in_sequence   = 1'b0;
        tolerating    = 1'b0;
        expect_next   = -1;
        last_block    = -1;
        pairings.delete();
        restarts      = 0;
        marker_errors = 0;
        blocks_out    = 0;
        tolerated     = 0;
        lone_markers  = 0;
        restart_due   = 2'b00;
        events_seen   = 0;
        pads_seen     = 0;
        am_age_limit  = 7'(limit);

        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        list_end[0] = tx.lane[0].blocks.size();
        list_end[1] = tx.lane[1].blocks.size();
        while (tx.lane[0].next < list_end[0] || tx.lane[1].next < list_end[1]) begin
            @(negedge clk);
            monitor();
            if (switch_position >= 0 && tx.lane[1].next > switch_position) begin
                am_age_limit = 7'(switched_limit);
            end
            age_probe();
            line0 = tx.lane[0].next_word(edge_count + 1);
            line1 = tx.lane[1].next_word(edge_count + 1);
        end
        repeat (16) begin
            @(negedge clk);
            monitor();
            line0 = tx.lane[0].next_word(edge_count + 1);
            line1 = tx.lane[1].next_word(edge_count + 1);
        end
    endtask

    task automatic expect_result(string name, longint expected_pairings[$], int expected_restarts,
                                 int expected_marker_errors, longint last_expected);
        string pair_text;
        pair_text = "";
        foreach (pairings[i]) begin
            pair_text = {pair_text, $sformatf(" %0d", pairings[i])};
        end
        if (pairings != expected_pairings) begin
            fail($sformatf("%s: paired at markers%s", name, pair_text));
        end
        if (restarts != expected_restarts) begin
            fail($sformatf("%s: %0d restarts, expected %0d", name, restarts, expected_restarts));
        end
        if (marker_errors != expected_marker_errors) begin
            fail($sformatf("%s: %0d marker errors, expected %0d", name, marker_errors, expected_marker_errors));
        end
        if (last_expected >= 0 && last_block < last_expected) begin
            fail($sformatf("%s: last block out %0d, expected at least %0d", name, last_block, last_expected));
        end
        if (lane0_am_lane_seen != 8'(2 * LINK_ID) || lane1_am_lane_seen != 8'(2 * LINK_ID + 1)) begin
            fail($sformatf("%s: lane numbers seen %0d %0d", name, lane0_am_lane_seen, lane1_am_lane_seen));
        end
        $display("%-28s paired at markers%s, %0d blocks, %0d events, %0d pads, %0d restarts, %0d marker errors, %0d not checked",
                 name, pair_text, blocks_out, events_seen, pads_seen, restarts, marker_errors, tolerated);
    endtask

    function automatic link_tx new_link(logic [63:0] seed);
        link_tx link;
        link = new(seed);
        link.link_id = LINK_ID;
        tolerate_from = -1;
        return link;
    endfunction

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    // Streams start 700 link blocks before marker 3, so both lanes lock
    // before it. Skew is set by noise bits in front of one lane.
    localparam longint FIRST = 3 * MARKER - 700;

    task automatic skew_case(string name, logic [63:0] seed, int skew_blocks, int limit);
        int prefix0;
        int prefix1;
        longint total;
        tx = new_link(seed);
        // an EVENT in front of the first marker, and a PAD and an EVENT in
        // front of one block (even for skew 0, odd otherwise)
        tx.event_at_marker  = 3;
        tx.event_and_pad_at = 3 * MARKER + 300 + longint'(skew_blocks) / 64;
        total = 5 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        prefix0 = 7 + int'(seed[5:0]);
        prefix1 = 19 + int'(seed[11:6]);
        if (bad_skew) begin
            skew_blocks = skew_blocks + ((skew_blocks < 0) ? -120 : 120);
        end
        if (skew_blocks > 0) begin
            prefix1 = prefix1 + 66 * skew_blocks;
        end else begin
            prefix0 = prefix0 - 66 * skew_blocks;
        end
        run(prefix0, prefix1, limit, -1, 0);
        expect_result(name, '{3}, 0, 0, FIRST + total - 40);
    endtask

    task automatic marker_apart_case();
        longint total;
        int     marker_position;
        tx = new_link(64'h7777_0000_1234_5678);
        total = 5 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        // lane 1 sees noise until 20 blocks before its marker 3, so it locks
        // after that marker, while lane 0 has stored its own
        marker_position = 0;
        while (tx.lane[1].blocks[marker_position].kind != KIND_AM) begin
            marker_position++;
        end
        tx.lane[1].noise_until = marker_position - 20;
        run(11, 23, 96, -1, 0);
        expect_result("lock a marker apart", '{4}, 0, 0, FIRST + total - 40);
        if (lone_markers == 0) begin
            fail("lock a marker apart: lane 0 passed no marker while lane 1 was unlocked");
        end
    endtask

    task automatic missing_block_case();
        longint total;
        longint missing;
        tx = new_link(64'h4242_4242_0000_0001);
        // the EVENT in front of marker 5 reaches lane 0 just before the
        // restart and must survive it
        tx.event_at_marker = 5;
        total = 6 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        missing = 4 * MARKER + 500;
        tx.index_positions();
        tx.lane[0].omit[tx.position[missing]] = 1'b1;
        tolerate_from = missing;
        run(5, 40, 96, -1, 0);
        expect_result("missing block on lane 0", '{3, 5}, 1, 1, FIRST + total - 40);
    endtask

    task automatic marker_count_case();
        longint total;
        tx = new_link(64'h0C0C_0C0C_1357_9BDF);
        tx.bad_count_at[1] = 3;
        tx.bad_count_at[0] = 5;
        total = 7 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        run(30, 3, 96, -1, 0);
        expect_result("marker count mismatch", '{4, 6}, 1, 1, FIRST + total - 40);
    endtask

    task automatic lane_number_case();
        longint total;
        tx = new_link(64'h1A2B_3C4D_5E6F_7081);
        tx.bad_lane_at[0] = 4;
        total = 6 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        run(12, 50, 96, -1, 0);
        expect_result("wrong lane number", '{3, 5}, 1, 1, FIRST + total - 40);
    endtask

    task automatic lost_marker_case();
        longint total;
        int     marker_position;
        tx = new_link(64'h2718_2818_2845_9045);
        total = 6 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        tx.index_positions();
        // marker 4 on lane 1 arrives with a bad header and is taken as data
        marker_position = tx.position[4 * MARKER + 1];
        while (tx.lane[1].blocks[marker_position].kind != KIND_AM) begin
            marker_position--;
        end
        tx.lane[1].bad_header[marker_position] = 2'b00;
        run(20, 8, 96, -1, 0);
        expect_result("marker lost on lane 1", '{3, 5}, 2, 2, FIRST + total - 40);
    endtask

    task automatic age_limit_case();
        longint total;
        int     switch_at;
        tx = new_link(64'h0A0A_5555_AAAA_0101);
        total = 6 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        tx.index_positions();
        // raise the limit after lane 1 has passed marker 4
        switch_at = tx.position[4 * MARKER + 41];
        run(9, 9 + 66 * 64, 40, switch_at, 96);
        expect_result("age limit 40, skew 64", '{5}, 0, 0, FIRST + total - 40);
    endtask

    task automatic age_boundary_case(int offset, longint expected_pairings[$]);
        longint total;
        tx = new_link(64'hB7E1_5162_8AED_2A6A + 64'(offset));
        total = 5 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        probe_marker  = 3;
        probe_offset  = offset;
        probe_restore = 0;
        run(5, 5 + 66 * 50 + 31, 96, -1, 0);
        expect_result((offset == 0) ? "age limit equal to age" : "age limit one below age",
                      expected_pairings, 0, 0, FIRST + total - 40);
        probe_marker = -1;
    endtask

    task automatic lock_loss_case(int lane_number);
        longint total;
        int     start;
        tx = new_link(64'h3141_5926_5358_9793);
        tx.event_per_mille = 0;
        tx.pad_per_mille   = 0;
        tx.idle_per_mille  = 0;
        total = 5 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        tx.index_positions();
        start = tx.position[3 * MARKER + 600 + longint'(lane_number)];
        for (int i = 0; i < 40; i++) begin
            tx.lane[lane_number].bad_header[start + i] = 2'b11;
        end
        run(44, 2, 96, -1, 0);
        expect_result($sformatf("lock loss on lane %0d", lane_number), '{3, 4}, 1, 0, FIRST + total - 40);
    endtask

    task automatic overflow_case();
        longint total;
        tx = new_link(64'h0F0F_F0F0_6666_9999);
        total = 5 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        tx.insert_idles(1, 3 * MARKER + 401, 140);
        run(1, 2, 96, -1, 0);
        expect_result("overflow (lane 1 stalls)", '{3}, 1, 0, -1);
        if (last_block > 3 * MARKER + 700) begin
            fail($sformatf("overflow: blocks out up to %0d", last_block));
        end
    endtask

    task automatic mark_overflow_case();
        longint total;
        tx = new_link(64'h6A09_E667_F3BC_C908);
        // ten EVENTs, 3 blocks apart, while lane 0 is 64 blocks ahead
        tx.event_burst_at = 3 * MARKER + 600;
        total = 5 * MARKER + 300 - FIRST;
        tx.build(FIRST, total);
        run(3, 3 + 66 * 64, 96, -1, 0);
        expect_result("EVENT burst, skew +64", '{3, 4}, 1, 0, FIRST + total - 40);
    endtask

    // ------------------------------------------------------------------------
    // BIST ports
    // ------------------------------------------------------------------------

    task automatic bist_case();
        rst_n              = 1'b0;
        bist_enable        = 1'b0;
        bist_write_enable  = 1'b0;
        bist_read_enable   = 1'b0;
        bist_write_address = 8'd0;
        bist_read_address  = 8'd0;
        repeat (2) @(negedge clk);
        bist_enable = 1'b1;
        repeat (2) @(negedge clk);
        for (int a = 0; a < 4; a++) begin
            bist_write_enable  = 1'b1;
            bist_write_address = 8'(a * 85);
            bist_write_data0   = 32'h5A00_0000 + 32'(a);
            bist_write_data1   = 32'hA500_0000 + 32'(a);
            @(negedge clk);
        end
        bist_write_enable = 1'b0;
        for (int a = 0; a < 6; a++) begin
            bist_read_enable  = (a < 4);
            bist_read_address = 8'(a * 85);
            @(negedge clk);
            // read_data is the wrapper register, two edges after the request
            if (a >= 1 && a <= 4) begin
                if (ram0_read_data != 32'h5A00_0000 + 32'(a - 1) || ram1_read_data != 32'hA500_0000 + 32'(a - 1)) begin
                    fail($sformatf("BIST read %0d: %h %h", a - 1, ram0_read_data, ram1_read_data));
                end
            end
        end
        bist_read_enable = 1'b0;
        repeat (2) @(negedge clk);
        bist_enable = 1'b0;
        repeat (2) @(negedge clk);
        $display("%-28s words read back through the BIST ports", "BIST ports");
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        bad_skew           = $test$plusargs("bad_skew");
        rst_n              = 1'b0;
        line0              = '0;
        line1              = '0;
        am_age_limit       = 7'd96;
        bist_enable        = 1'b0;
        bist_write_enable  = 1'b0;
        bist_write_address = '0;
        bist_write_data0   = '0;
        bist_write_data1   = '0;
        bist_read_enable   = 1'b0;
        bist_read_address  = '0;
        latency_min        = 1000;
        latency_max        = 0;
        probe_marker       = -1;
        probe_restore      = 0;
        lane0_since_marker = 0;

        bist_case();
        skew_case("skew 0", 64'h1234_5678_9ABC_DEF0, 0, 96);
        skew_case("skew +64 blocks", 64'h2468_ACE0_1357_9BDF, 64, 96);
        skew_case("skew -64 blocks", 64'hFEDC_BA98_7654_3210, -64, 96);
        skew_case("skew +120 blocks, limit 127", 64'h0BAD_CAFE_1234_0001, 120, 127);
        skew_case("skew -120 blocks, limit 127", 64'h0BAD_CAFE_1234_0002, -120, 127);
        marker_apart_case();
        missing_block_case();
        marker_count_case();
        lane_number_case();
        lost_marker_case();
        age_limit_case();
        age_boundary_case(0, '{3});
        age_boundary_case(-1, '{4});
        lock_loss_case(0);
        lock_loss_case(1);
        overflow_case();
        mark_overflow_case();

        $display("latency, capture edge of the later lane's last word to merged output: %0d to %0d cycles",
                 latency_min, latency_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
