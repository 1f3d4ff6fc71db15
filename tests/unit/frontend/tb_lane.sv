// ============================================================================
// tb_lane.sv
// Lane unit testbench: lock, descrambling, decode, lock loss
// ============================================================================

module tb_lane;

    import frontend_tx_pkg::*;

    localparam int LIST_BLOCKS = 2600;
    localparam int DATA_ONLY   = 600;

    logic        clk = 1'b0;
    logic        rst_n;
    logic [31:0] line_data;

    logic        lane_valid;
    logic [63:0] lane_data;
    logic [1:0]  lane_type;
    logic [7:0]  lane_am_lane;
    logic [7:0]  lane_am_count;
    logic        lane_locked;
    logic        lane_lock_lost;
    logic        lane_header_error;

    dfr_lane dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .line_data         (line_data),
        .lane_valid        (lane_valid),
        .lane_data         (lane_data),
        .lane_type         (lane_type),
        .lane_am_lane      (lane_am_lane),
        .lane_am_count     (lane_am_count),
        .lane_locked       (lane_locked),
        .lane_lock_lost    (lane_lock_lost),
        .lane_header_error (lane_header_error)
    );

    always #5 clk = ~clk;

    int edge_count = 0;
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #(10 * 60000);
        $display("watchdog: simulation did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    lane_tx tx;
    int     errors = 0;
    bit     bad_scrambler;

    int     first_index;
    int     expect_index;
    int     loss_index;
    int     relock_index;
    bit     injected;
    int     header_errors;
    int     lock_losses;
    int     outputs;
    bit     last_valid;
    int     latency_min;
    int     latency_max;
    int     start_edge;

    task automatic fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("ERROR t=%0d edge=%0d: %s", $time, edge_count, message);
        end
    endtask

    function automatic int skip_idles(int position);
        while (position < tx.blocks.size() &&
               expected_type(tx.blocks[position].kind, tx.header_of(position)) < 0) begin
            position++;
        end
        return position;
    endfunction

    // ------------------------------------------------------------------------
    // Lane list: a run of data blocks, then markers every 744 data blocks and
    // a dense mix of control blocks and unknown control codes
    // ------------------------------------------------------------------------

    function automatic void build_list(logic [63:0] seed);
        int data_count;
        longint index;
        tx = new(seed, 58'(seed * 64'h9E37_79B9_7F4A_7C15) | 58'd1);
        if (bad_scrambler) begin
            tx.tap = 38;
        end
        data_count = 0;
        index      = seed[15:0] * 2;
        for (int i = 0; i < LIST_BLOCKS; i++) begin
            int roll;
            roll = int'(tx.random64() % 64'd100);
            if (i < DATA_ONLY) begin
                tx.add(KIND_DATA, data_payload(index), index);
                index = index + 2;
            end else if (data_count >= LANE_BLOCKS_PER_MARKER) begin
                tx.add(KIND_AM, control_payload(CODE_AM, 8'd5, 8'(i)), -1);
                data_count = 0;
            end else if (roll < 8) begin
                tx.add(KIND_IDLE, control_payload(CODE_IDLE, 8'd0, 8'd0), -1);
            end else if (roll < 13) begin
                tx.add(KIND_EVENT, control_payload(CODE_EVENT, 8'd0, 8'd0), -1);
            end else if (roll < 18) begin
                tx.add(KIND_PAD, control_payload(CODE_PAD, 8'd0, 8'd0), -1);
            end else if (roll < 21) begin
                // one bit off a real code: still data
                tx.add(KIND_UNKNOWN, control_payload(CODE_AM ^ 8'h10, 8'd0, 8'd0), -1);
            end else if (roll < 24) begin
                tx.add(KIND_AM, control_payload(CODE_AM, 8'd5, 8'(i)), -1);
            end else begin
                tx.add(KIND_DATA, data_payload(index), index);
                index = index + 2;
                data_count++;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reference lock search on the line bits: a header is tested every 66
    // bits, an invalid one restarts the count and moves the boundary one bit
    // further. The gearbox starts with two words captured before the stream
    // (zeros), so the reference skips 64 bits. Returns the first block
    // checked while locked, as an index into the block list.
    // ------------------------------------------------------------------------

    localparam int STALE_BITS = 64;

    function automatic bit line_bit(int position);
        return (position < STALE_BITS) ? 1'b0 : tx.history[position - STALE_BITS];
    endfunction

    function automatic int reference_lock(int prefix_bits);
        int position;
        int good;
        position = 0;
        good     = 0;
        while (good < 64 && position + 66 < STALE_BITS + tx.history.size()) begin
            if (line_bit(position) != line_bit(position + 1)) begin
                good++;
                position += 66;
            end else begin
                good = 0;
                position += 67;
            end
        end
        position -= STALE_BITS + prefix_bits;
        if (good < 64 || position < 0 || position % 66 != 0) begin
            return -1;
        end
        return position / 66;
    endfunction

    // ------------------------------------------------------------------------
    // Header errors: 15 in one lock window, then 16 in a later one
    // ------------------------------------------------------------------------

    task automatic inject_errors();
        int window_start;
        int chosen;
        window_start = first_index;
        while (window_start < tx.next + 8 || window_start < DATA_ONLY) begin
            window_start += 64;
        end

        // controls first, so that they are seen to come out as data
        chosen = 0;
        for (int i = window_start; i < window_start + 64 && chosen < 15; i++) begin
            if (tx.blocks[i].kind != KIND_DATA) begin
                tx.bad_header[i] = (chosen % 2 == 0) ? 2'b00 : 2'b11;
                chosen++;
            end
        end
        for (int i = window_start + 1; i < window_start + 64 && chosen < 15; i += 2) begin
            if (!tx.bad_header.exists(i)) begin
                tx.bad_header[i] = (chosen % 2 == 0) ? 2'b11 : 2'b00;
                chosen++;
            end
        end

        window_start += 128;
        for (int k = 0; k < 16; k++) begin
            tx.bad_header[window_start + 3 + 4 * k] = (k % 2 == 0) ? 2'b00 : 2'b11;
        end
        loss_index   = window_start + 3 + 4 * 15;
        relock_index = loss_index + 65;
        injected     = 1'b1;
        $display("  header errors at lock window %0d (15) and %0d (16), loss at block %0d",
                 (window_start - 128 - first_index) / 64, (window_start - first_index) / 64, loss_index);
    endtask

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    task automatic check_outputs(bit do_inject);
        if (lane_valid && last_valid) begin
            fail("lane_valid in two cycles in a row");
        end
        last_valid = lane_valid;

        if (lane_header_error) begin
            header_errors++;
        end

        if (lane_lock_lost) begin
            lock_losses++;
            if (lane_locked) begin
                fail("lane_locked still high with lane_lock_lost");
            end
            if (!injected || skip_idles(expect_index) != loss_index) begin
                fail($sformatf("lock lost with next block %0d, expected loss at %0d", expect_index, loss_index));
            end
            expect_index = relock_index;
        end

        if (lane_valid) begin
            int position;
            int expected;
            int latency;
            if (!lane_locked) begin
                fail("lane_valid while not locked");
            end
            if (first_index < 0) begin
                position = -1;
                for (int i = 0; i < DATA_ONLY; i++) begin
                    if (tx.blocks[i].payload == lane_data) begin
                        position = i;
                    end
                end
                if (position < 0) begin
                    fail("first block after lock is not a known data block");
                    return;
                end
                first_index  = position;
                expect_index = position;
                $display("  locked: first block %0d, %0d cycles after reset", position, edge_count - start_edge);
                if (do_inject) begin
                    inject_errors();
                end
            end
            position = skip_idles(expect_index);
            expected = expected_type(tx.blocks[position].kind, tx.header_of(position));
            if (lane_data != tx.blocks[position].payload) begin
                fail($sformatf("block %0d payload %h, expected %h", position, lane_data, tx.blocks[position].payload));
            end
            if (int'(lane_type) != expected) begin
                fail($sformatf("block %0d type %0d, expected %0d", position, lane_type, expected));
            end
            if (lane_type == 2'd1 && (lane_am_lane != 8'd5 || lane_am_count != tx.blocks[position].payload[23:16])) begin
                fail($sformatf("block %0d marker fields %h %h", position, lane_am_lane, lane_am_count));
            end
            latency = edge_count - tx.last_edge[position];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            expect_index = position + 1;
            outputs++;
        end
    endtask

    // ------------------------------------------------------------------------
    // One trial
    // ------------------------------------------------------------------------

    task automatic trial(logic [63:0] seed, int prefix_bits, bit do_inject);
        int errors_before;
        errors_before = errors;
        $display("trial seed %h, %0d noise bits in front", seed, prefix_bits);
        build_list(seed);
        tx.prefix_bits = prefix_bits;

        first_index   = -1;
        expect_index  = 0;
        loss_index    = -1;
        relock_index  = -1;
        injected      = 1'b0;
        header_errors = 0;
        lock_losses   = 0;
        outputs       = 0;
        last_valid    = 1'b0;

        line_data = '0;
        rst_n     = 1'b0;
        repeat (4) @(negedge clk);
        rst_n      = 1'b1;
        start_edge = edge_count;

        while (tx.next < LIST_BLOCKS - 8) begin
            @(negedge clk);
            check_outputs(do_inject);
            line_data = tx.next_word(edge_count + 1);
        end

        if (first_index != reference_lock(prefix_bits)) begin
            fail($sformatf("first block after lock %0d, reference search gives %0d",
                           first_index, reference_lock(prefix_bits)));
        end else begin
            $display("  lock point agrees with the reference search");
        end
        if (first_index < 0) begin
            fail("lane never locked");
        end else if (first_index >= DATA_ONLY - 64) begin
            fail($sformatf("lock took until block %0d", first_index));
        end
        if (expect_index < LIST_BLOCKS - 16) begin
            fail($sformatf("output stopped at block %0d", expect_index));
        end
        if (!lane_locked) begin
            fail("not locked at the end");
        end
        if (do_inject) begin
            if (header_errors != 31) fail($sformatf("%0d header errors, expected 31", header_errors));
            if (lock_losses != 1) fail($sformatf("%0d lock losses, expected 1", lock_losses));
        end else begin
            if (header_errors != 0) fail($sformatf("%0d header errors, expected none", header_errors));
            if (lock_losses != 0) fail($sformatf("%0d lock losses, expected none", lock_losses));
        end
        $display("  %0d blocks out, %0d header errors, %0d lock losses, %0d errors",
                 outputs, header_errors, lock_losses, errors - errors_before);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        bad_scrambler = $test$plusargs("bad_scrambler");
        line_data     = '0;
        rst_n         = 1'b0;
        latency_min   = 1000;
        latency_max   = 0;

        trial(64'h0123_4567_89AB_CDEF, 0, 1'b0);
        trial(64'h0F1E_2D3C_4B5A_6978, 37, 1'b1);
        trial(64'hDEAD_BEEF_0BAD_F00D, 65, 1'b0);
        trial(64'h5A5A_1234_C3C3_8765, 1555, 1'b1);

        $display("latency, capture edge of the last word to lane output: %0d to %0d cycles", latency_min, latency_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
