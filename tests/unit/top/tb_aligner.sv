// ============================================================================
// tb_aligner.sv
// Aligner, frame FIFOs, slices and core registers
// ============================================================================

`timescale 1ns/1ps

module tb_aligner;

    // ------------------------------------------------------------------------
    // Clock, reset, watchdog
    // ------------------------------------------------------------------------

    logic   clk = 1'b0;
    logic   rst_n = 1'b0;
    longint cycle = 0;
    int     errors = 0;

    always #3.75 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        #2_000_000;
        $display("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Band as the top wires it
    // ------------------------------------------------------------------------

    logic [191:0] frame_data [4];
    logic         frame_valid [4];
    logic         frame_event [4];
    logic         frame_error [4];
    logic         frame_ready [4];
    logic         link_fault [4];
    logic         cfg_valid [4];
    logic         cfg_write [4];
    logic [3:0]   cfg_addr [4];
    logic [31:0]  cfg_wdata [4];
    logic         cfg_ack [4];
    logic [31:0]  cfg_rdata [4];
    logic         rst_done [4];
    logic         bist_done [4];
    logic         bist_fail [4];

    logic         request_valid [5];
    logic         request_write [5];
    logic [6:0]   request_address [5];
    logic [31:0]  request_wdata [5];
    logic         response_valid [4];
    logic         response_error [4];
    logic [31:0]  response_rdata [4];
    logic         response_in_valid [4];
    logic         response_in_error [4];
    logic [31:0]  response_in_rdata [4];
    logic         core_response_valid;
    logic         core_response_error;
    logic [31:0]  core_response_rdata;

    logic         bist_run_chain [5];
    logic         tx_event_chain [5];
    logic         irq_chain_in [4];
    logic         irq_chain_out [4];
    logic [3:0]   rst_done_chain [5];
    logic [3:0]   bist_done_chain [5];
    logic [3:0]   bist_fail_chain [5];

    logic [11:0]  fifo_count;
    logic [11:0]  fifo_events;
    logic [3:0]   slice_fault;
    logic [3:0]   pop;
    logic         release_set;
    logic         hold;
    logic         sample_valid;
    logic         sample_first;
    logic [767:0] sample_data;
    logic [1:0]   align_state;
    logic [3:0]   holding;
    logic         released;
    logic         timed_out;
    logic         align_ended;
    logic         align_lost;
    logic         fault_seen;
    logic [2:0]   dropped;
    logic         blank_enable;
    logic [15:0]  event_timeout;
    logic         irq_pending;

    logic         tx_event = 1'b0;
    logic         bist_run = 1'b0;
    logic         bench_request_valid = 1'b0;
    logic         bench_request_write = 1'b0;
    logic [6:0]   bench_request_address = '0;
    logic [31:0]  bench_request_wdata = '0;

    assign request_valid[0]   = bench_request_valid;
    assign request_write[0]   = bench_request_write;
    assign request_address[0] = bench_request_address;
    assign request_wdata[0]   = bench_request_wdata;
    assign bist_run_chain[0]  = bist_run;
    assign tx_event_chain[0]  = tx_event;
    assign rst_done_chain[4]  = 4'd0;
    assign bist_done_chain[4] = 4'd0;
    assign bist_fail_chain[4] = 4'd0;

    // Response order: slice 3, slice 2, core registers, slice 1, slice 0
    assign response_in_valid[3] = 1'b0;
    assign response_in_error[3] = 1'b0;
    assign response_in_rdata[3] = 32'd0;
    assign response_in_valid[2] = response_valid[3];
    assign response_in_error[2] = response_error[3];
    assign response_in_rdata[2] = response_rdata[3];
    assign response_in_valid[1] = core_response_valid;
    assign response_in_error[1] = core_response_error;
    assign response_in_rdata[1] = core_response_rdata;
    assign response_in_valid[0] = response_valid[1];
    assign response_in_error[0] = response_error[1];
    assign response_in_rdata[0] = response_rdata[1];

    assign irq_chain_in[3] = 1'b0;
    assign irq_chain_in[2] = 1'b0;
    assign irq_chain_in[1] = irq_pending;
    assign irq_chain_in[0] = irq_chain_out[1];

    for (genvar l = 0; l < 4; l++) begin : g_slice
        dfr_slice #(
            .LINK (l)
        ) u_slice (
            .clk                 (clk),
            .rst_n               (rst_n),
            .test_mode           (1'b0),
            .frame_data          (frame_data[l]),
            .frame_valid         (frame_valid[l]),
            .frame_event         (frame_event[l]),
            .frame_error         (frame_error[l]),
            .frame_ready         (frame_ready[l]),
            .link_fault          (link_fault[l]),
            .cfg_valid           (cfg_valid[l]),
            .cfg_write           (cfg_write[l]),
            .cfg_addr            (cfg_addr[l]),
            .cfg_wdata           (cfg_wdata[l]),
            .cfg_ack             (cfg_ack[l]),
            .cfg_rdata           (cfg_rdata[l]),
            .rst_done            (rst_done[l]),
            .bist_done           (bist_done[l]),
            .bist_fail           (bist_fail[l]),
            .fifo_count          (fifo_count[3*l +: 3]),
            .fifo_events         (fifo_events[3*l +: 3]),
            .fault               (slice_fault[l]),
            .pop                 (pop[l]),
            .release_set         (release_set),
            .hold                (hold),
            .blank               (blank_enable),
            .sample_data         (sample_data[192*l +: 192]),
            .request_valid_in    (request_valid[l]),
            .request_write_in    (request_write[l]),
            .request_address_in  (request_address[l]),
            .request_wdata_in    (request_wdata[l]),
            .request_valid_out   (request_valid[l+1]),
            .request_write_out   (request_write[l+1]),
            .request_address_out (request_address[l+1]),
            .request_wdata_out   (request_wdata[l+1]),
            .response_valid_in   (response_in_valid[l]),
            .response_error_in   (response_in_error[l]),
            .response_rdata_in   (response_in_rdata[l]),
            .response_valid_out  (response_valid[l]),
            .response_error_out  (response_error[l]),
            .response_rdata_out  (response_rdata[l]),
            .bist_run_in         (bist_run_chain[l]),
            .bist_run_out        (bist_run_chain[l+1]),
            .tx_event_in         (tx_event_chain[l]),
            .tx_event_out        (tx_event_chain[l+1]),
            .irq_in              (irq_chain_in[l]),
            .irq_out             (irq_chain_out[l]),
            .rst_done_in         (rst_done_chain[l+1]),
            .bist_done_in        (bist_done_chain[l+1]),
            .bist_fail_in        (bist_fail_chain[l+1]),
            .rst_done_out        (rst_done_chain[l]),
            .bist_done_out       (bist_done_chain[l]),
            .bist_fail_out       (bist_fail_chain[l])
        );
    end

    dfr_aligner u_aligner (
        .clk           (clk),
        .rst_n         (rst_n),
        .tx_event      (tx_event_chain[2]),
        .bist_run      (bist_run_chain[2]),
        .event_timeout (event_timeout),
        .fifo_count    (fifo_count),
        .fifo_events   (fifo_events),
        .fault         (slice_fault),
        .pop           (pop),
        .release_set   (release_set),
        .hold          (hold),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .align_state   (align_state),
        .holding       (holding),
        .released      (released),
        .timed_out     (timed_out),
        .align_ended   (align_ended),
        .align_lost    (align_lost),
        .fault_seen    (fault_seen),
        .dropped       (dropped)
    );

    dfr_core_regs u_core_regs (
        .clk                (clk),
        .rst_n              (rst_n),
        .request_valid      (request_valid[2]),
        .request_write      (request_write[2]),
        .request_address    (request_address[2]),
        .request_wdata      (request_wdata[2]),
        .response_valid_in  (response_valid[2]),
        .response_error_in  (response_error[2]),
        .response_rdata_in  (response_rdata[2]),
        .response_valid_out (core_response_valid),
        .response_error_out (core_response_error),
        .response_rdata_out (core_response_rdata),
        .align_state        (align_state),
        .holding            (holding),
        .released           (released),
        .timed_out          (timed_out),
        .align_ended        (align_ended),
        .align_lost         (align_lost),
        .fault_seen         (fault_seen),
        .dropped            (dropped),
        .blank_enable       (blank_enable),
        .event_timeout      (event_timeout),
        .irq_pending        (irq_pending)
    );

    // ------------------------------------------------------------------------
    // Frame sources, one a link, as the partition's frame bus behaves
    // ------------------------------------------------------------------------

    localparam int FRAMES = 8192;

    bit     event_mark [4][FRAMES];
    bit     error_mark [4][FRAMES];
    bit     source_on [4];
    longint source_start [4];
    int     next_frame [4];
    int     presented [4];
    longint last_transfer [4];
    longint transfer_cycle [4][FRAMES];
    int     transfers [4];
    int     source_gap = 2;

    function automatic logic [191:0] frame_word(int l, int k);
        logic [191:0] word;
        logic [31:0]  hash;
        hash = 32'h9E37_79B9 * 32'(k + 1) ^ (32'(l) * 32'h85EB_CA6B);
        word[31:0] = {4'hA, 4'(l), 24'(k)};
        for (int i = 1; i < 6; i++) begin
            hash = hash ^ (hash << 13);
            hash = hash ^ (hash >> 17);
            hash = hash ^ (hash << 5);
            word[32*i +: 32] = hash;
        end
        return word;
    endfunction

    // Frame k of a link is ready at start + k * 3.312 cycles. The partition
    // sends at most one frame per 3 cycles (source_gap 2), but the bus also
    // allows frames back to back (source_gap 0).
    function automatic longint frame_time(int l, int k);
        return source_start[l] + (longint'(k) * 3312) / 1000;
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 4; l++) begin
                frame_valid[l] <= 1'b0;
            end
        end else begin
            for (int l = 0; l < 4; l++) begin
                bit busy;
                busy = frame_valid[l];
                if (!source_on[l]) begin
                    frame_valid[l] <= 1'b0;
                    continue;
                end
                if (frame_valid[l] && frame_ready[l]) begin
                    transfer_cycle[l][presented[l]] = cycle;
                    transfers[l]++;
                    last_transfer[l] = cycle;
                    busy = 1'b0;
                end
                if (!busy) begin
                    if (source_on[l] && next_frame[l] < FRAMES && cycle >= frame_time(l, next_frame[l])
                        && cycle >= last_transfer[l] + source_gap) begin
                        frame_valid[l] <= 1'b1;
                        frame_data[l]  <= frame_word(l, next_frame[l]);
                        frame_event[l] <= event_mark[l][next_frame[l]];
                        frame_error[l] <= error_mark[l][next_frame[l]];
                        presented[l]   = next_frame[l];
                        next_frame[l]++;
                    end else begin
                        frame_valid[l] <= 1'b0;
                    end
                end
            end
        end
    end

    task automatic start_sources(input longint offset0, input longint offset1,
                                 input longint offset2, input longint offset3, input int first);
        source_start[0] = cycle + offset0 - (longint'(first) * 3312) / 1000;
        source_start[1] = cycle + offset1 - (longint'(first) * 3312) / 1000;
        source_start[2] = cycle + offset2 - (longint'(first) * 3312) / 1000;
        source_start[3] = cycle + offset3 - (longint'(first) * 3312) / 1000;
        for (int l = 0; l < 4; l++) begin
            next_frame[l] = first;
            source_on[l]  = 1'b1;
        end
    endtask

    task automatic stop_sources();
        for (int l = 0; l < 4; l++) begin
            source_on[l] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Partition register responders
    // ------------------------------------------------------------------------

    logic [31:0] link_register [4][16];
    int          ack_delay [4];
    logic        cfg_pending_write [4];
    logic [3:0]  cfg_pending_addr [4];
    logic [31:0] cfg_pending_wdata [4];
    int          cfg_requests [4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < 4; l++) begin
                cfg_ack[l]   <= 1'b0;
                cfg_rdata[l] <= 32'd0;
                ack_delay[l] = 0;
            end
        end else begin
            for (int l = 0; l < 4; l++) begin
                cfg_ack[l]   <= 1'b0;
                cfg_rdata[l] <= 32'd0;
                if (cfg_valid[l]) begin
                    if (ack_delay[l] != 0) begin
                        errors++;
                        $error("link %0d: cfg_valid while a request is open", l);
                    end
                    if (!rst_done[l]) begin
                        errors++;
                        $error("link %0d: cfg_valid while the partition is in reset", l);
                    end
                    cfg_requests[l]++;
                    ack_delay[l]         = 1 + (cfg_requests[l] % 3);
                    cfg_pending_write[l] = cfg_write[l];
                    cfg_pending_addr[l]  = cfg_addr[l];
                    cfg_pending_wdata[l] = cfg_wdata[l];
                end else if (ack_delay[l] != 0) begin
                    if (cfg_write[l] !== cfg_pending_write[l] || cfg_addr[l] !== cfg_pending_addr[l]
                        || cfg_wdata[l] !== cfg_pending_wdata[l]) begin
                        errors++;
                        $error("link %0d: register bus changed while a request is open", l);
                    end
                    ack_delay[l]--;
                    if (ack_delay[l] == 0) begin
                        cfg_ack[l] <= 1'b1;
                        if (cfg_pending_write[l]) begin
                            link_register[l][cfg_pending_addr[l]] = cfg_pending_wdata[l];
                        end else begin
                            cfg_rdata[l] <= link_register[l][cfg_pending_addr[l]];
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register access through the chain, as the bridge issues it
    // ------------------------------------------------------------------------

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
        int waited;
        @(posedge clk);
        bench_request_valid   <= 1'b1;
        bench_request_write   <= write;
        bench_request_address <= address[8:2];
        bench_request_wdata   <= wdata;
        @(posedge clk);
        bench_request_valid <= 1'b0;
        waited = 0;
        while (!response_valid[0]) begin
            @(posedge clk);
            waited++;
            if (waited > 40) begin
                errors++;
                $error("register 0x%03h: no response", address);
                rdata = 'x;
                error = 1'b1;
                return;
            end
        end
        rdata = response_rdata[0];
        error = response_error[0];
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit          error;
        access(1'b1, address, wdata, rdata, error);
        if (error) begin
            errors++;
            $error("write 0x%03h: error response", address);
        end
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                  input string what);
        logic [31:0] rdata;
        bit          error;
        access(1'b0, address, 32'd0, rdata, error);
        if (error || rdata !== expected) begin
            errors++;
            $error("%s: 0x%03h read 0x%08h (error %0d), expected 0x%08h", what, address, rdata,
                   error, expected);
        end
    endtask

    localparam logic [11:0] CONTROL        = 12'h010;
    localparam logic [11:0] IRQ_ENABLE     = 12'h014;
    localparam logic [11:0] IRQ_STATUS     = 12'h018;
    localparam logic [11:0] ALIGN_STATUS   = 12'h01C;
    localparam logic [11:0] EVENT_TIMEOUT  = 12'h020;
    localparam logic [11:0] EVENT_SETS     = 12'h024;
    localparam logic [11:0] TIMEOUTS       = 12'h028;
    localparam logic [11:0] ALIGN_LOSSES   = 12'h02C;
    localparam logic [11:0] DROPPED_FRAMES = 12'h030;
    localparam logic [11:0] COUNTER_CLEAR  = 12'h034;

    // ------------------------------------------------------------------------
    // Sample bus checker
    // ------------------------------------------------------------------------

    int           first_frame;
    int           expected_frame [4];
    int           sets;
    longint       set_cycle [$];
    bit           blank_expected;
    logic [767:0] last_sample = '0;
    bit           have_sample;

    always @(posedge clk) begin
        if (rst_n) begin
            if (sample_first && !sample_valid) begin
                errors++;
                $error("sample_first without sample_valid");
            end
            if (sample_valid) begin
                for (int l = 0; l < 4; l++) begin
                    int           k;
                    logic [191:0] expected;
                    k = sample_first ? first_frame : expected_frame[l] + 1;
                    expected = (blank_expected && error_mark[l][k]) ? 192'd0 : frame_word(l, k);
                    if (sets == 0 && !sample_first) begin
                        errors++;
                        $error("first set after alignment without sample_first");
                    end
                    if (sample_data[192*l +: 192] !== expected) begin
                        errors++;
                        $error("set %0d link %0d: got frame word 0x%08h, expected frame %0d (0x%08h)",
                               sets, l, sample_data[192*l +: 32], k, expected[31:0]);
                    end
                    expected_frame[l] = k;
                end
                if (sample_first) begin
                    sets = 0;
                end
                sets++;
                set_cycle.push_back(cycle);
                last_sample = sample_data;
                have_sample = 1'b1;
            end else if (have_sample && sample_data !== last_sample) begin
                errors++;
                $error("sample_data changed without sample_valid");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event observers
    // ------------------------------------------------------------------------

    int     timeout_pulses;
    longint timeout_seen;
    int     valid_sets;

    always @(posedge clk) begin
        if (timed_out) begin
            timeout_pulses++;
            timeout_seen = cycle;
        end
        if (sample_valid) begin
            valid_sets++;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic pulse_tx_event();
        @(posedge clk);
        tx_event <= 1'b1;
        @(posedge clk);
        tx_event <= 1'b0;
    endtask

    task automatic pulse_fault(input int l);
        @(posedge clk);
        link_fault[l] <= 1'b1;
        @(posedge clk);
        link_fault[l] <= 1'b0;
    endtask

    task automatic mark_events(input int k);
        for (int l = 0; l < 4; l++) begin
            event_mark[l][k] = 1'b1;
        end
    endtask

    task automatic expect_value(input longint got, input longint expected, input string what);
        if (got != expected) begin
            errors++;
            $error("%s: %0d, expected %0d", what, got, expected);
        end
    endtask

    task automatic core_reset();
        #1.3;
        rst_n = 1'b0;
        stop_sources();
        #20;
        @(posedge clk);
        rst_n <= 1'b1;
        have_sample = 1'b0;
        wait_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] rdata;
        bit          error;
        longint      first_hold;
        int          count_before;

        for (int l = 0; l < 4; l++) begin
            link_fault[l]  = 1'b0;
            rst_done[l]    = 1'b1;
            bist_done[l]   = 1'b0;
            bist_fail[l]   = 1'b0;
            frame_data[l]  = '0;
            frame_event[l] = 1'b0;
            frame_error[l] = 1'b0;
            last_transfer[l] = 0;
        end
        wait_cycles(5);
        rst_n <= 1'b1;
        wait_cycles(5);

        // Reset values
        check_register(CONTROL, 32'd0, "reset");
        check_register(IRQ_ENABLE, 32'd0, "reset");
        check_register(IRQ_STATUS, 32'd0, "reset");
        check_register(ALIGN_STATUS, 32'd0, "reset");
        check_register(EVENT_TIMEOUT, 32'd128, "reset");
        check_register(EVENT_SETS, 32'd0, "reset");
        check_register(12'h038, 32'd0, "unused core word");
        check_register(12'h03C, 32'd0, "unused core word");

        // --------------------------------------------------------------------
        $display("test align: skewed links, event at frame 40");
        mark_events(40);
        first_frame = 40;
        start_sources(30, 67, 42, 110, 0);
        wait_cycles(10);
        pulse_tx_event();
        wait_cycles(1600);
        expect_value(sets, valid_sets, "sets against strobes");
        if (sets < 300) begin
            errors++;
            $error("align: only %0d sets", sets);
        end else begin
            real average;
            average = real'(set_cycle[sets - 1] - set_cycle[sets - 301]) / 300.0;
            $display("FIGURE unit_sample_set_cycles %0.3f", average);
            if (average > 3.33 || average < 3.30) begin
                errors++;
                $error("align: %0.3f cycles a set", average);
            end
        end
        check_register(EVENT_SETS, 32'd1, "align");
        check_register(DROPPED_FRAMES, 32'd160, "align");
        check_register(TIMEOUTS, 32'd0, "align");
        check_register(ALIGN_STATUS, 32'd2, "align");
        check_register(IRQ_STATUS, 32'd1, "align");

        // --------------------------------------------------------------------
        $display("test back to back: frames offered in every cycle");
        source_gap = 0;
        count_before = valid_sets;
        wait_cycles(400);
        source_gap = 2;
        if (valid_sets - count_before < 100) begin
            errors++;
            $error("back to back: only %0d sets", valid_sets - count_before);
        end

        // --------------------------------------------------------------------
        $display("test register chain: link registers, routing, status");
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 16; i += 5) begin
                write_register(12'h100 + 12'(64 * l) + 12'(4 * i), 32'hC0DE_0000 + 32'(16 * l + i));
            end
        end
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 16; i += 5) begin
                check_register(12'h100 + 12'(64 * l) + 12'(4 * i), 32'hC0DE_0000 + 32'(16 * l + i),
                               "link register");
            end
        end
        expect_value(cfg_requests[0] + cfg_requests[1] + cfg_requests[2] + cfg_requests[3], 32,
                     "partition requests");
        rst_done[2] = 1'b0;
        wait_cycles(6);
        count_before = cfg_requests[2];
        access(1'b0, 12'h188, 32'd0, rdata, error);
        if (!error) begin
            errors++;
            $error("register chain: access to a link in reset was not refused");
        end
        expect_value(cfg_requests[2], count_before, "requests to a link in reset");
        expect_value(rst_done_chain[0], 4'b1011, "rst_done at the west end");
        rst_done[2] = 1'b1;
        bist_done[3] = 1'b1;
        bist_fail[1] = 1'b1;
        wait_cycles(8);
        expect_value(rst_done_chain[0], 4'b1111, "rst_done at the west end");
        expect_value(bist_done_chain[0], 4'b1000, "bist_done at the west end");
        expect_value(bist_fail_chain[0], 4'b0010, "bist_fail at the west end");
        bist_done[3] = 1'b0;
        bist_fail[1] = 1'b0;
        expect_value(irq_chain_out[0], 0, "irq count_before enable");
        write_register(IRQ_ENABLE, 32'h1);
        wait_cycles(5);
        expect_value(irq_chain_out[0], 1, "irq after enable");
        write_register(IRQ_STATUS, 32'h1);
        wait_cycles(5);
        expect_value(irq_chain_out[0], 0, "irq after clear");
        check_register(IRQ_STATUS, 32'd0, "write one to clear");
        write_register(COUNTER_CLEAR, 32'h1);
        check_register(EVENT_SETS, 32'd0, "counter clear");
        check_register(DROPPED_FRAMES, 32'd160, "counter clear of one counter");
        write_register(COUNTER_CLEAR, 32'h8);
        check_register(DROPPED_FRAMES, 32'd0, "counter clear");

        // --------------------------------------------------------------------
        // The early links hold the event frame behind another frame when the
        // aligner arms, so it is found while a drop is still in flight.
        $display("test rearm: event frame already queued in the early links");
        begin
            int event_frame;
            event_frame = expected_frame[3] + 14;
            mark_events(event_frame);
            while (expected_frame[3] < event_frame - 4) begin
                @(posedge clk);
            end
            first_frame = event_frame;
            pulse_tx_event();
            wait_cycles(100);
            expect_value(expected_frame[0], event_frame + (sets - 1), "frames after rearm");
        end
        check_register(EVENT_SETS, 32'd1, "rearm");
        check_register(ALIGN_STATUS, 32'd2, "rearm");
        write_register(COUNTER_CLEAR, 32'h1);
        write_register(IRQ_STATUS, 32'hF);

        // --------------------------------------------------------------------
        $display("test timeout: link 3 never marks its event");
        write_register(EVENT_TIMEOUT, 32'd60);
        check_register(EVENT_TIMEOUT, 32'd60, "timeout setting");
        for (int l = 0; l < 3; l++) begin
            event_mark[l][900] = 1'b1;
        end
        timeout_pulses = 0;
        pulse_tx_event();
        wait_cycles(20);
        count_before = valid_sets;
        wait_cycles(10);
        expect_value(valid_sets, count_before, "sets while armed");
        while (next_frame[3] < 960) begin
            wait_cycles(10);
        end
        wait_cycles(200);
        expect_value(timeout_pulses, 1, "timeout pulses");
        first_hold = transfer_cycle[0][900];
        for (int l = 1; l < 3; l++) begin
            if (transfer_cycle[l][900] < first_hold) begin
                first_hold = transfer_cycle[l][900];
            end
        end
        expect_value(timeout_seen - first_hold, 60 + 3, "cycles from first held frame to timeout");
        check_register(TIMEOUTS, 32'd1, "timeout");
        check_register(ALIGN_STATUS, 32'd0, "timeout");
        check_register(IRQ_STATUS, 32'h2, "timeout");
        expect_value(valid_sets, count_before, "sets after timeout");

        // --------------------------------------------------------------------
        $display("test fault: aligned, then a link fault on link 2");
        write_register(IRQ_STATUS, 32'hF);
        write_register(EVENT_TIMEOUT, 32'd128);
        first_frame = 1200;
        mark_events(1200);
        pulse_tx_event();
        while (next_frame[0] < 1300) begin
            wait_cycles(10);
        end
        check_register(ALIGN_STATUS, 32'd2, "aligned again");
        check_register(EVENT_SETS, 32'd1, "aligned again");
        pulse_fault(2);
        wait_cycles(6);
        count_before = valid_sets;
        wait_cycles(100);
        expect_value(valid_sets, count_before, "sets after a fault");
        check_register(ALIGN_LOSSES, 32'd1, "fault in aligned");
        check_register(ALIGN_STATUS, 32'd0, "fault in aligned");
        check_register(IRQ_STATUS, 32'hD, "fault in aligned");

        $display("test fault: idle and armed");
        write_register(IRQ_STATUS, 32'hF);
        pulse_fault(0);
        wait_cycles(10);
        check_register(IRQ_STATUS, 32'h8, "fault in idle");
        write_register(IRQ_STATUS, 32'hF);
        pulse_tx_event();
        wait_cycles(10);
        check_register(ALIGN_STATUS, 32'd1, "armed");
        pulse_fault(3);
        wait_cycles(10);
        check_register(IRQ_STATUS, 32'hC, "fault in armed");
        check_register(ALIGN_LOSSES, 32'd1, "fault in armed");
        check_register(ALIGN_STATUS, 32'd0, "fault in armed");

        // --------------------------------------------------------------------
        $display("test blanking: frames with frame_error");
        write_register(CONTROL, 32'd1);
        blank_expected = 1'b1;
        for (int k = 1610; k < 1640; k += 7) begin
            error_mark[k % 4][k] = 1'b1;
            error_mark[(k + 1) % 4][k + 2] = 1'b1;
        end
        first_frame = 1600;
        mark_events(1600);
        pulse_tx_event();
        while (next_frame[0] < 1700) begin
            wait_cycles(10);
        end
        check_register(CONTROL, 32'd1, "blanking");
        write_register(CONTROL, 32'd0);
        wait_cycles(10);
        blank_expected = 1'b0;
        for (int k = 1800; k < 1840; k += 5) begin
            error_mark[k % 4][k] = 1'b1;
        end
        while (next_frame[0] < 1900) begin
            wait_cycles(10);
        end
        check_register(ALIGN_STATUS, 32'd2, "blanking");

        // --------------------------------------------------------------------
        $display("test bist hold: mid-traffic");
        bist_run <= 1'b1;
        wait_cycles(8);
        for (int l = 0; l < 4; l++) begin
            expect_value(bist_run_chain[l+1], 1, "bist_run at the partition");
            expect_value(frame_ready[l], 0, "frame_ready in BIST");
        end
        count_before = valid_sets;
        wait_cycles(50);
        expect_value(valid_sets, count_before, "sets in BIST");
        check_register(ALIGN_STATUS, 32'd0, "BIST");
        stop_sources();
        bist_run <= 1'b0;
        wait_cycles(10);
        first_frame = 2500;
        mark_events(2500);
        start_sources(20, 5, 60, 33, 2450);
        pulse_tx_event();
        while (next_frame[3] < 2600) begin
            wait_cycles(10);
        end
        check_register(ALIGN_STATUS, 32'd2, "aligned after BIST");

        // --------------------------------------------------------------------
        $display("test core reset: mid-traffic");
        write_register(EVENT_TIMEOUT, 32'd77);
        core_reset();
        for (int l = 0; l < 4; l++) begin
            expect_value(frame_ready[l], 1, "frame_ready after reset");
        end
        expect_value(sample_valid, 0, "sample_valid after reset");
        check_register(EVENT_TIMEOUT, 32'd128, "after core reset");
        check_register(EVENT_SETS, 32'd0, "after core reset");
        check_register(ALIGN_STATUS, 32'd0, "after core reset");
        first_frame = 3000;
        mark_events(3000);
        start_sources(3, 9, 40, 20, 2990);
        pulse_tx_event();
        while (next_frame[2] < 3100) begin
            wait_cycles(10);
        end
        check_register(ALIGN_STATUS, 32'd2, "aligned after core reset");
        check_register(DROPPED_FRAMES, 32'd40, "dropped after core reset");

        // --------------------------------------------------------------------
        wait_cycles(10);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
