// ============================================================================
// tb_dfr_cw_buffer.sv
// Unit testbench of the codeword buffer and corrector
// ============================================================================

`timescale 1ns/1ps

module tb_dfr_cw_buffer;

    logic clk = 1'b0;
    logic reset_n = 1'b0;

    always #3.75 clk = ~clk;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         block_valid = 1'b0;
    logic [63:0]  block_data = '0;
    logic [4:0]   block_index = '0;
    logic         block_event = 1'b0;
    logic         block_pad = 1'b0;
    logic         block_am_first = 1'b0;
    logic         deskew_restart = 1'b0;
    logic         block_accept;
    logic [2:0]   block_slot;
    logic         error_valid = 1'b0;
    logic [2:0]   error_slot = '0;
    logic [7:0]   error_position = '0;
    logic [7:0]   error_value = '0;
    logic         list_done = 1'b0;
    logic [2:0]   list_slot = '0;
    logic         list_fail = 1'b0;
    logic [191:0] frame_data;
    logic         frame_valid;
    logic         frame_event;
    logic         frame_error;
    logic         frame_ready = 1'b0;
    logic         overflow;
    logic         codeword_decoded;
    logic         codeword_failed;
    logic [3:0]   symbols_corrected;
    logic [2:0]   decoded_slots;
    logic [31:0]  bist_read_data_low;
    logic [31:0]  bist_read_data_high;

    dfr_cw_buffer dut (
        .clk                 (clk),
        .reset_n             (reset_n),
        .test_mode           (1'b0),
        .block_valid         (block_valid),
        .block_data          (block_data),
        .block_index         (block_index),
        .block_event         (block_event),
        .block_pad           (block_pad),
        .block_am_first      (block_am_first),
        .deskew_restart      (deskew_restart),
        .block_accept        (block_accept),
        .block_slot          (block_slot),
        .error_valid         (error_valid),
        .error_slot          (error_slot),
        .error_position      (error_position),
        .error_value         (error_value),
        .list_done           (list_done),
        .list_slot           (list_slot),
        .list_fail           (list_fail),
        .frame_data          (frame_data),
        .frame_valid         (frame_valid),
        .frame_event         (frame_event),
        .frame_error         (frame_error),
        .frame_ready         (frame_ready),
        .overflow            (overflow),
        .codeword_decoded    (codeword_decoded),
        .codeword_failed     (codeword_failed),
        .symbols_corrected   (symbols_corrected),
        .decoded_slots       (decoded_slots),
        .bist_enable         (1'b0),
        .bist_write_enable   (1'b0),
        .bist_write_address  (8'd0),
        .bist_write_data     (32'd0),
        .bist_read_enable    (1'b0),
        .bist_read_address   (8'd0),
        .bist_read_data_low  (bist_read_data_low),
        .bist_read_data_high (bist_read_data_high)
    );

    int errors = 0;
    int cycle = 0;

    // Edge count. Blocks sampling at an edge see the count of the edge before.
    always @(posedge clk) cycle <= cycle + 1;

    function automatic void fail(string message);
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Sender model
    // ------------------------------------------------------------------------

    // Codeword status as the buffer decides it
    localparam int PENDING   = 0;
    localparam int DELIVERED = 1;
    localparam int LOST      = 2;

    typedef struct {
        logic [63:0] sent [31];
        logic [63:0] clean [31];
        int          error_count;
        logic [7:0]  error_position [16];
        logic [7:0]  error_value [16];
        bit          uncorrectable;
        int          status;
    } codeword_t;

    typedef struct {
        logic [191:0] data;
        bit           event_flag;
        bit           error_flag;
        int           first_codeword;
        int           last_codeword;
        bit           realign;
    } frame_t;

    typedef struct {
        int          kind;          // 0 idle, 1 block, 2 restart
        logic [63:0] data;
        int          index;
        bit          event_flag;
        bit          pad_flag;
        bit          am_first;
        int          codeword;
    } item_t;

    codeword_t codewords [$];
    frame_t    frames [$];
    item_t     stream [$];

    // sender framing state
    int          frame_fill = 0;
    logic [63:0] frame_blocks [3];
    bit          frame_has_error = 0;
    bit          frame_has_event = 0;
    bit          frame_realign = 0;
    int          frame_first_codeword = 0;
    bit          event_waiting = 0;
    bit          realign_waiting = 0;

    int gap_percent = 5;
    int event_percent = 8;
    int fail_percent = 5;

    function automatic void push_idle(int cycles);
        item_t item;
        item.kind = 0;
        for (int i = 0; i < cycles; i++) stream.push_back(item);
    endfunction

    function automatic void frame_restart();
        frame_fill = 0;
        realign_waiting = 1;
    endfunction

    function automatic void frame_add(logic [63:0] block, bit block_error, int codeword);
        if (frame_fill == 0) begin
            frame_has_error = 0;
            frame_has_event = event_waiting;
            frame_realign = realign_waiting || event_waiting;
            frame_first_codeword = codeword;
            event_waiting = 0;
            realign_waiting = 0;
        end
        frame_blocks[frame_fill] = block;
        frame_has_error |= block_error;
        frame_fill++;
        if (frame_fill == 3) begin
            frame_t frame;
            frame.data = {frame_blocks[2], frame_blocks[1], frame_blocks[0]};
            frame.event_flag = frame_has_event;
            frame.error_flag = frame_has_error;
            frame.first_codeword = frame_first_codeword;
            frame.last_codeword = codeword;
            frame.realign = frame_realign;
            frames.push_back(frame);
            frame_fill = 0;
        end
    endfunction

    // One codeword as the sender builds it. pad_block 0 means no PAD,
    // event_block -1 no EVENT. Errors are planted in what is sent, and the
    // decoder model reports them.
    function automatic void push_codeword(bit am_first, int pad_block, int event_block, int error_count,
                                          bit uncorrectable, int until_block = 31);
        codeword_t word;
        int        id;
        bit        used [248];
        id = codewords.size();
        for (int b = 0; b < 31; b++) begin
            word.clean[b] = {$urandom, $urandom};
            if ((pad_block != 0) && (b >= pad_block) && (b < 29)) word.clean[b] = 64'd0;
            word.sent[b] = word.clean[b];
        end
        for (int p = 0; p < 248; p++) used[p] = 0;
        word.error_count = uncorrectable ? 9 + ($urandom % 4) : error_count;
        for (int e = 0; e < word.error_count; e++) begin
            int position;
            do position = $urandom % 248; while (used[position]);
            used[position] = 1;
            word.error_position[e] = 8'(position);
            word.error_value[e] = 8'(1 + ($urandom % 255));
            word.sent[position / 8][8 * (position % 8) +: 8] ^= word.error_value[e];
        end
        word.uncorrectable = uncorrectable;
        word.status = PENDING;
        codewords.push_back(word);
        if ($test$plusargs("trace")) $display("codeword %0d am %0d pad %0d event %0d fill %0d bad %0d", id, am_first, pad_block, event_block, frame_fill, uncorrectable);

        if (am_first) frame_restart();
        for (int b = 0; b < until_block; b++) begin
            item_t item;
            while (($urandom % 100) < gap_percent) push_idle(1);
            item.kind = 1;
            item.data = word.sent[b];
            item.index = b;
            item.event_flag = (b == event_block);
            item.pad_flag = (pad_block != 0) && (b == pad_block);
            item.am_first = am_first && (b == 0);
            item.codeword = id;
            stream.push_back(item);
            if (item.event_flag) event_waiting = 1;
            if ((b < 29) && !((pad_block != 0) && (b >= pad_block))) begin
                frame_add(uncorrectable ? word.sent[b] : word.clean[b], uncorrectable, id);
            end
        end
        if (pad_block != 0) frame_restart();
    endfunction

    // An EVENT is sent only between frames of the sender: at a block that
    // starts a frame, on parity block 29 when block 28 ends a frame, or
    // together with the PAD.
    function automatic int pick_event(int pad_block);
        int fill;
        int starts [$];
        fill = frame_fill;
        for (int b = 0; b < 29; b++) begin
            if ((pad_block != 0) && (b >= pad_block)) begin
                if (b == pad_block) starts.push_back(b);
                break;
            end
            if (fill == 0) starts.push_back(b);
            fill = (fill + 1) % 3;
        end
        if ((pad_block == 0) && (fill == 0)) starts.push_back(29);
        if (starts.size() == 0) return -1;
        return starts[$urandom % starts.size()];
    endfunction

    function automatic int pick_pad();
        int fill;
        int starts [$];
        fill = frame_fill;
        for (int b = 0; b < 29; b++) begin
            if ((fill == 0) && (b > 0)) starts.push_back(b);
            fill = (fill + 1) % 3;
        end
        return starts[$urandom % starts.size()];
    endfunction

    // A marker period of the given length. The last codeword may be padded.
    function automatic void push_period(int length, bit pad_last, int max_errors = 8);
        for (int c = 0; c < length; c++) begin
            int  pad_block;
            int  event_block;
            bit  bad;
            if (c == 0) frame_restart();
            pad_block = (pad_last && (c == length - 1)) ? pick_pad() : 0;
            event_block = (($urandom % 100) < event_percent) ? pick_event(pad_block) : -1;
            bad = ($urandom % 100) < fail_percent;
            push_codeword(c == 0, pad_block, event_block, $urandom % (max_errors + 1), bad);
            push_idle($urandom % 3);
        end
    endfunction

    // A codeword broken off by a deskew restart. The next codeword must
    // start a marker period.
    // A pending EVENT passes to the next frame that is sent, as in the
    // buffer, so it survives the abandoned codeword.
    function automatic void push_abandoned(int blocks);
        item_t item;
        bit    waiting;
        waiting = event_waiting;
        push_codeword(0, 0, -1, 2, 0, blocks);
        event_waiting = waiting;
        push_idle(1 + $urandom % 3);
        item.kind = 2;
        stream.push_back(item);
        push_idle($urandom % 3);
    endfunction

    // A restart between codewords, while the last ones wait for their lists
    function automatic void push_restart();
        item_t item;
        item.kind = 2;
        stream.push_back(item);
        push_idle(1 + $urandom % 3);
    endfunction

    // ------------------------------------------------------------------------
    // Stream driver
    // ------------------------------------------------------------------------

    int  driven_codeword = -1;
    int  accumulating = -1;
    int  accumulating_slot = 0;
    int  overflow_expected = 0;
    int  overflow_seen = 0;

    always @(negedge clk) begin
        item_t item;
        block_valid = 1'b0;
        deskew_restart = 1'b0;
        block_event = 1'b0;
        block_pad = 1'b0;
        block_am_first = 1'b0;
        if (reset_n && (stream.size() > 0)) begin
            item = stream.pop_front();
            if (item.kind == 1) begin
                block_valid = 1'b1;
                block_data = item.data;
                block_index = 5'(item.index);
                block_event = item.event_flag;
                block_pad = item.pad_flag;
                block_am_first = item.am_first;
                driven_codeword = item.codeword;
            end else if (item.kind == 2) begin
                deskew_restart = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoder model
    // ------------------------------------------------------------------------

    typedef struct {
        int codeword;
        int slot;
        int ready_cycle;
    } job_t;

    job_t job_queue [$];
    bit   decoder_stall = 0;
    int   decoder_latency = 30;
    int   last_ready = 0;
    int   list_done_cycle [int];

    always @(posedge clk) begin
        if (deskew_restart) begin
            if (accumulating >= 0) codewords[accumulating].status = LOST;
            accumulating = -1;
        end
        if (block_valid && (block_index == 5'd0)) begin
            if (block_accept) begin
                accumulating = driven_codeword;
                accumulating_slot = block_slot;
            end else begin
                codewords[driven_codeword].status = LOST;
                overflow_expected++;
                accumulating = -1;
            end
        end
        if (block_valid && block_accept) begin
            if (driven_codeword != accumulating) fail("block accepted outside its codeword");
            if (block_slot != 3'(accumulating_slot)) fail("block_slot changed inside a codeword");
        end
        if (block_valid && !block_accept && (block_index != 5'd0) && (accumulating >= 0)) begin
            fail("block of an accepted codeword refused");
        end
        if (block_valid && block_accept && (block_index == 5'd30)) begin
            job_t job;
            job.codeword = accumulating;
            job.slot = accumulating_slot;
            job.ready_cycle = cycle + decoder_latency + ($urandom % 8);
            if (job.ready_cycle < last_ready + 31) job.ready_cycle = last_ready + 31;
            last_ready = job.ready_cycle;
            job_queue.push_back(job);
            codewords[accumulating].status = DELIVERED;
            accumulating = -1;
        end
        if (overflow) overflow_seen++;
    end

    // List emission, one entry a cycle with gaps, then list_done
    initial begin
        forever begin
            job_t      job;
            codeword_t word;
            int        entries;
            @(negedge clk);
            error_valid = 1'b0;
            list_done = 1'b0;
            if ((job_queue.size() > 0) && !decoder_stall && (job_queue[0].ready_cycle <= cycle)) begin
                job = job_queue.pop_front();
                word = codewords[job.codeword];
                entries = word.uncorrectable ? ($urandom % 4) : word.error_count;
                for (int e = 0; e < entries; e++) begin
                    error_valid = 1'b1;
                    error_slot = 3'(job.slot);
                    error_position = word.error_position[e];
                    error_value = word.error_value[e];
                    @(negedge clk);
                    error_valid = 1'b0;
                    error_slot = 3'($urandom);
                    error_position = 8'($urandom);
                    error_value = 8'($urandom);
                    if (($urandom % 4) == 0) @(negedge clk);
                end
                list_done = 1'b1;
                list_slot = 3'(job.slot);
                list_fail = word.uncorrectable;
                list_done_cycle[job.codeword] = cycle + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame checker
    // ------------------------------------------------------------------------

    int  ready_percent = 100;
    int  frames_checked = 0;
    int  frames_discarded = 0;
    int  next_frame = 0;
    bit  resyncing = 0;
    int  discard_allowance = 0;
    int  latency_worst = 0;
    int  latency_codeword = -1;
    int  latency_measured = -1;
    int  decoded_count = 0;
    int  failed_count = 0;
    int  corrected_sum = 0;
    bit  corrupt = 0;

    always @(negedge clk) begin
        frame_ready = (($urandom % 100) < ready_percent);
    end

    function automatic bit frame_lost(frame_t frame);
        for (int c = frame.first_codeword; c <= frame.last_codeword; c++) begin
            if (codewords[c].status == LOST) return 1;
        end
        return 0;
    endfunction

    function automatic bit frame_unsettled(frame_t frame);
        for (int c = frame.first_codeword; c <= frame.last_codeword; c++) begin
            if (codewords[c].status == PENDING) return 1;
        end
        return 0;
    endfunction

    // Frames that touch a lost codeword are never sent. Frames after it may
    // be misframed by the buffer until the next realignment point, so they
    // are skipped on both sides until the buffer's output matches again.
    task automatic check_frame();
        frame_t expected;
        while ((next_frame < frames.size()) && (frame_lost(frames[next_frame])
               || (resyncing && !frames[next_frame].realign))) begin
            if (!frame_lost(frames[next_frame])) discard_allowance++;
            resyncing = 1;
            next_frame++;
        end
        if (next_frame >= frames.size()) begin
            fail("frame out with none expected");
            return;
        end
        expected = frames[next_frame];
        if (corrupt && (frames_checked == 50)) expected.data[77] ^= 1'b1;
        if (resyncing && (frame_data != expected.data)) begin
            frames_discarded++;
            discard_allowance--;
            if (discard_allowance < 0) begin
                fail("no realignment after a lost codeword");
                resyncing = 0;
            end
            return;
        end
        if (frame_unsettled(expected)) begin
            fail("frame out before its codewords were complete");
        end
        resyncing = 0;
        discard_allowance = 0;
        if (frame_data != expected.data) begin
            fail($sformatf("frame %0d data differs (codewords %0d..%0d)", next_frame,
                           expected.first_codeword, expected.last_codeword));
        end
        if (frame_event != expected.event_flag) begin
            fail($sformatf("frame %0d frame_event %0d, expected %0d", next_frame, frame_event, expected.event_flag));
        end
        if (frame_error != expected.error_flag) begin
            fail($sformatf("frame %0d frame_error %0d, expected %0d", next_frame, frame_error, expected.error_flag));
        end
        if (expected.first_codeword == latency_codeword) begin
            latency_measured = cycle + 1 - list_done_cycle[latency_codeword];
            latency_codeword = -1;
        end
        frames_checked++;
        next_frame++;
    endtask

    // frame bus rules
    logic [191:0] held_data;
    logic         held_event;
    logic         held_error;
    bit           held = 0;

    always @(posedge clk) begin
        if (held && !frame_valid) fail("frame_valid dropped without a transfer");
        if (held && frame_valid && ((frame_data != held_data) || (frame_event != held_event) || (frame_error != held_error))) begin
            fail("frame changed while waiting for frame_ready");
        end
        held = frame_valid && !frame_ready;
        held_data = frame_data;
        held_event = frame_event;
        held_error = frame_error;
        if (frame_valid && frame_ready) check_frame();

        if (codeword_decoded) begin
            decoded_count++;
            if (codeword_failed) failed_count++;
            corrected_sum += symbols_corrected;
        end
        if (codeword_failed && !codeword_decoded) fail("codeword_failed without codeword_decoded");
        if ((symbols_corrected != 4'd0) && !codeword_decoded) fail("symbols_corrected without codeword_decoded");
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic drain(input int limit);
        int start;
        int quiet;
        start = cycle;
        quiet = 0;
        while (quiet < 80) begin
            @(posedge clk);
            if ((stream.size() > 0) || (job_queue.size() > 0) || frame_valid) quiet = 0;
            else quiet++;
            if (cycle - start > limit) begin
                fail("traffic did not drain");
                break;
            end
        end
    endtask

    function automatic void expected_counts(output int decoded, output int failed, output int corrected);
        decoded = 0;
        failed = 0;
        corrected = 0;
        foreach (codewords[c]) begin
            if (codewords[c].status == DELIVERED) begin
                decoded++;
                if (codewords[c].uncorrectable) failed++;
                else corrected += codewords[c].error_count;
            end
        end
    endfunction

    initial begin
        int seed;
        int decoded;
        int failed;
        int corrected;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        corrupt = $test$plusargs("corrupt");

        repeat (3) @(posedge clk);
        reset_n = 1'b1;
        repeat (3) @(posedge clk);

        // Latency from list_done to the first frame, one clean codeword on
        // an idle buffer with frame_ready high.
        gap_percent = 0;
        event_percent = 0;
        fail_percent = 0;
        latency_codeword = codewords.size();
        push_codeword(1, 0, -1, 3, 0);
        push_idle(5);
        drain(400);
        $display("list_done to first frame transfer: %0d cycles", latency_measured);
        if (latency_measured != 5) fail("list_done to first frame is not 5 cycles");

        // Line-rate traffic with errors, events, pads and short gaps
        gap_percent = 3;
        event_percent = 15;
        fail_percent = 6;
        ready_percent = 95;
        for (int p = 0; p < 6; p++) push_period(1 + $urandom % 6, $urandom % 2);
        drain(20000);
        if (overflow_seen != 0) fail("overflow at line rate");

        // Back-pressure on the frame bus, with a slower stream
        gap_percent = 40;
        ready_percent = 35;
        for (int p = 0; p < 4; p++) push_period(2 + $urandom % 4, $urandom % 2);
        drain(20000);
        ready_percent = 100;

        // Deskew restarts in mid-codeword, with complete codewords still
        // waiting for their lists
        gap_percent = 3;
        decoder_latency = 60;
        push_period(3, 0);
        push_abandoned(5 + $urandom % 20);
        push_period(2, 1);
        push_period(1, 0);
        push_abandoned(1);
        push_period(2, 0);
        push_restart();
        push_period(2, 1);
        push_restart();
        push_period(1, 0);
        drain(20000);
        decoder_latency = 30;

        // Overflow: with the frame bus stalled no slot frees, so of ten
        // codewords the last two are dropped. A new marker period follows.
        ready_percent = 0;
        gap_percent = 0;
        event_percent = 0;
        overflow_expected = 0;
        overflow_seen = 0;
        push_period(10, 0);
        while (stream.size() > 0) @(posedge clk);
        repeat (10) @(posedge clk);
        if (overflow_expected != 2) fail($sformatf("%0d codewords dropped, expected 2", overflow_expected));
        while (job_queue.size() > 0) @(posedge clk);
        repeat (10) @(posedge clk);
        if (decoded_slots != 3'd7) fail($sformatf("decoded_slots %0d with eight decoded slots, expected 7", decoded_slots));
        ready_percent = 100;
        push_idle(100);
        push_period(3, 1);
        drain(20000);
        if (overflow_seen != overflow_expected) fail("overflow pulses differ from dropped codewords");

        // Overflow inside a marker period. The buffer realigns its framing
        // at the next EVENT.
        ready_percent = 0;
        overflow_expected = 0;
        overflow_seen = 0;
        push_period(9, 0);
        while (stream.size() > 0) @(posedge clk);
        ready_percent = 100;
        repeat (100) @(posedge clk);
        for (int c = 0; c < 3; c++) begin
            push_codeword(0, 0, -1, 1, 0);
        end
        push_codeword(0, 0, pick_event(0), 1, 0);
        push_codeword(0, 0, -1, 1, 0);
        push_codeword(0, pick_pad(), -1, 1, 0);
        drain(20000);
        if (overflow_expected != 1) fail($sformatf("%0d codewords dropped, expected 1", overflow_expected));

        // The same, realigned after the next padded codeword
        ready_percent = 0;
        overflow_expected = 0;
        push_period(9, 0);
        while (stream.size() > 0) @(posedge clk);
        ready_percent = 100;
        repeat (100) @(posedge clk);
        push_codeword(0, 0, -1, 1, 0);
        push_codeword(0, pick_pad(), -1, 1, 0);
        push_codeword(0, 0, -1, 1, 0);
        push_codeword(0, pick_pad(), -1, 1, 0);
        drain(20000);
        if (overflow_expected != 1) fail($sformatf("%0d codewords dropped, expected 1", overflow_expected));

        if (decoded_slots != 3'd0) fail("decoded_slots not 0 after the buffer drained");
        expected_counts(decoded, failed, corrected);
        if (decoded != decoded_count) fail($sformatf("%0d codewords decoded, expected %0d", decoded_count, decoded));
        if (failed != failed_count) fail($sformatf("%0d codewords failed, expected %0d", failed_count, failed));
        if (corrected != corrected_sum) fail($sformatf("%0d symbols corrected, expected %0d", corrected_sum, corrected));
        if (next_frame != frames.size()) begin
            while ((next_frame < frames.size()) && frame_lost(frames[next_frame])) next_frame++;
            if (next_frame != frames.size()) fail($sformatf("%0d frames never came out", frames.size() - next_frame));
        end

        $display("codewords %0d, frames checked %0d, discarded while realigning %0d, decoded %0d, failed %0d, corrected %0d",
                 codewords.size(), frames_checked, frames_discarded, decoded_count, failed_count, corrected_sum);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
