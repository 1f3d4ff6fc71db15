// ============================================================================
// tb_dfr_rs_decoder.sv
// Self-checking testbench of the RS decoder
// ============================================================================

module tb_dfr_rs_decoder;

    localparam int MAX_CODEWORDS = 512;
    localparam int WATCHDOG      = 100000;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        block_valid = 1'b0;
    logic [63:0] block_data = '0;
    logic [4:0]  block_index = '0;
    logic [2:0]  block_slot = '0;
    logic        decoder_abort = 1'b0;
    logic        error_valid;
    logic [2:0]  error_slot;
    logic [7:0]  error_position;
    logic [7:0]  error_value;
    logic        list_done;
    logic [2:0]  list_slot;
    logic        list_fail;

    always #5 clk = ~clk;

    dfr_rs_decoder u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .block_valid    (block_valid),
        .block_data     (block_data),
        .block_index    (block_index),
        .block_slot     (block_slot),
        .decoder_abort  (decoder_abort),
        .error_valid    (error_valid),
        .error_slot     (error_slot),
        .error_position (error_position),
        .error_value    (error_value),
        .list_done      (list_done),
        .list_slot      (list_slot),
        .list_fail      (list_fail)
    );

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [63:0] codewords [MAX_CODEWORDS * 31];
    logic [19:0] schedule  [MAX_CODEWORDS + 1];
    logic [15:0] expected  [MAX_CODEWORDS * 9];

    string cases = "tests/cases/decoder";
    int    cycle = 0;
    int    failures = 0;
    int    lists_checked = 0;
    int    failed_lists = 0;
    int    entries_checked = 0;
    int    latency_max = 0;
    int    latency_min = 1000;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG) begin
            $display("watchdog: no end after %0d cycles", WATCHDOG);
            $display("BENCH FAIL");
            $finish(0);
        end
    end

    task automatic report(input string message);
        failures++;
        $display("cycle %0d: %s", cycle, message);
    endtask

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int         waiting_id    [$];
    int         waiting_cycle [$];
    logic [7:0] got_position  [$];
    logic [7:0] got_value     [$];

    // Marks the block 30 that closes a listed codeword
    int   drive_id = 0;
    logic drive_listed = 1'b0;

    always @(posedge clk) begin
        if (block_valid && block_index == 5'd30 && !decoder_abort && drive_listed) begin
            waiting_id.push_back(drive_id);
            waiting_cycle.push_back(cycle);
        end

        if (error_valid) begin
            if (waiting_id.size() == 0) begin
                report("error entry with no codeword pending");
            end else if (error_slot != 3'(waiting_id[0])) begin
                report($sformatf("error entry slot %0d, expected %0d", error_slot, waiting_id[0] % 8));
            end
            got_position.push_back(error_position);
            got_value.push_back(error_value);
        end

        if (list_done) begin
            if (waiting_id.size() == 0) begin
                report("list_done with no codeword pending");
            end else begin
                check_list(waiting_id.pop_front(), cycle - waiting_cycle.pop_front());
            end
            got_position.delete();
            got_value.delete();
        end
    end

    task automatic check_list(input int id, input int latency);
        logic [15:0] header;
        int          count;
        logic        fail;
        bit          found;

        header = expected[9*id];
        count  = int'(header[3:0]);
        fail   = header[4];
        lists_checked++;
        if (latency > latency_max) begin
            latency_max = latency;
        end
        if (latency < latency_min) begin
            latency_min = latency;
        end

        if (header[5]) begin
            report($sformatf("codeword %0d: list for a dropped codeword", id));
        end
        if (list_slot != 3'(id)) begin
            report($sformatf("codeword %0d: list slot %0d", id, list_slot));
        end
        if (latency != int'(header[15:8])) begin
            report($sformatf("codeword %0d: list after %0d cycles, expected %0d", id, latency, header[15:8]));
        end
        if (got_position.size() > 8) begin
            report($sformatf("codeword %0d: %0d entries", id, got_position.size()));
        end
        if (list_fail != fail) begin
            report($sformatf("codeword %0d: list_fail %0d, expected %0d", id, list_fail, fail));
        end
        if (fail) begin
            failed_lists++;
            return;
        end

        if (got_position.size() != count) begin
            report($sformatf("codeword %0d: %0d entries, expected %0d", id, got_position.size(), count));
        end
        for (int e = 0; e < count; e++) begin
            found = 1'b0;
            for (int g = 0; g < got_position.size(); g++) begin
                if ({got_position[g], got_value[g]} == expected[9*id + 1 + e]) begin
                    found = 1'b1;
                end
            end
            if (!found) begin
                report($sformatf("codeword %0d: entry %04h missing", id, expected[9*id + 1 + e]));
            end
            entries_checked++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic [15:0] gap_random = 16'hACE1;

    // Inputs change on the falling edge, away from the sampling edge
    task automatic idle();
        @(negedge clk);
        block_valid   = 1'b0;
        decoder_abort = 1'b0;
        drive_listed  = 1'b0;
    endtask

    task automatic send_block(input int id, input int block, input logic abort, input logic listed);
        @(negedge clk);
        block_valid   = 1'b1;
        block_data    = codewords[31*id + block];
        block_index   = 5'(block);
        block_slot    = (block == 0) ? 3'(id) : 3'(block * 5);
        decoder_abort = abort;
        drive_id      = id;
        drive_listed  = listed;
    endtask

    task automatic send_codeword(input int id);
        logic [19:0] entry;
        int          gap;
        logic        random_gaps;
        int          mode;
        int          cut;
        logic        listed;

        entry       = schedule[id];
        gap         = int'(entry[7:0]);
        random_gaps = entry[8];
        mode        = int'(entry[10:9]);
        cut         = int'(entry[15:11]);
        listed      = (mode == 0);
        if (expected[9*id][5] == listed) begin
            report($sformatf("codeword %0d: schedule and expected list disagree", id));
        end

        repeat (gap) idle();
        for (int block = 0; block < 31; block++) begin
            if (mode == 1 && block == cut) begin
                @(negedge clk);
                block_valid   = 1'b0;
                decoder_abort = 1'b1;
                drive_listed  = 1'b0;
                return;
            end
            if (mode == 2 && block == cut) begin
                send_block(id, block, 1'b1, 1'b0);
                return;
            end
            if (mode == 3 && block == cut) begin
                return;
            end
            if (random_gaps && block != 0) begin
                gap_random = {gap_random[14:0], gap_random[15] ^ gap_random[13] ^ gap_random[12] ^ gap_random[10]};
                repeat (gap_random[5] ? int'(gap_random[1:0]) : 0) idle();
            end
            send_block(id, block, 1'b0, listed);
        end
    endtask

    initial begin
        int count;
        int back_to_back;

        void'($value$plusargs("cases=%s", cases));
        $readmemh({cases, "/codewords.hex"}, codewords);
        $readmemh({cases, "/schedule.hex"}, schedule);
        $readmemh({cases, "/expected.hex"}, expected);

        count = 0;
        back_to_back = 0;
        while (count < MAX_CODEWORDS && schedule[count] !== 20'h80000) begin
            if (schedule[count][7:0] == 8'd0 && schedule[count][10:8] == 3'd0) begin
                back_to_back++;
            end
            count++;
        end
        if (count == 0 || count == MAX_CODEWORDS) begin
            $display("case files in %s unreadable", cases);
            $display("BENCH FAIL");
            $finish(0);
        end

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        for (int id = 0; id < count; id++) begin
            send_codeword(id);
        end
        idle();

        // Drain, then look for stray outputs
        while (waiting_id.size() != 0) begin
            @(posedge clk);
        end
        repeat (100) @(posedge clk);

        $display("%0d codewords driven, %0d back to back, %0d lists checked (%0d failed as expected), %0d entries",
                 count, back_to_back, lists_checked, failed_lists, entries_checked);
        $display("last block to list_done: %0d to %0d cycles", latency_min, latency_max);
        if (failures == 0 && lists_checked > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d mismatches", failures);
            $display("BENCH FAIL");
        end
        $finish(0);
    end

endmodule
