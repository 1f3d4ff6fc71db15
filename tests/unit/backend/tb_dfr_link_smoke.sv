// ============================================================================
// tb_dfr_link_smoke.sv
// Partition smoke test through both lanes
// ============================================================================

`timescale 1ns/1ps

module tb_dfr_link_smoke;

    localparam int  LINK            = 1;
    localparam int  LANE1_SKEW_BITS = 150;
    localparam int  LEAD_SLOTS      = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.75 clk = ~clk;

    // ------------------------------------------------------------------------
    // Partition
    // ------------------------------------------------------------------------

    logic         rst_done;
    logic [31:0]  lane0_data = '0;
    logic [31:0]  lane1_data = '0;
    logic [191:0] frame_data;
    logic         frame_valid;
    logic         frame_event;
    logic         frame_error;
    logic         frame_ready = 1'b1;
    logic         link_fault;
    logic         cfg_valid = 1'b0;
    logic         cfg_write = 1'b0;
    logic [3:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic [3:0]   scan_out;
    logic         bist_run = 1'b0;
    logic         bist_done;
    logic         bist_fail;

    dfr_link dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rst_done    (rst_done),
        .lane0_data  (lane0_data),
        .lane1_data  (lane1_data),
        .frame_data  (frame_data),
        .frame_valid (frame_valid),
        .frame_event (frame_event),
        .frame_error (frame_error),
        .frame_ready (frame_ready),
        .link_fault  (link_fault),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .link_id     (2'(LINK)),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (4'b0000),
        .scan_out    (scan_out),
        .bist_run    (bist_run),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    int errors = 0;
    int edge_count = 0;

    always @(posedge clk) edge_count <= edge_count + 1;

    function automatic void fail(string message);
        errors++;
        if (errors < 20) $display("ERROR edge %0d: %s", edge_count, message);
    endfunction

    // ------------------------------------------------------------------------
    // Reed-Solomon encoder, GF(2^8) with x^8+x^4+x^3+x^2+1
    // ------------------------------------------------------------------------

    logic [7:0] generator [17];

    function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
        logic [7:0] product;
        product = 8'd0;
        for (int i = 0; i < 8; i++) begin
            if (b[i]) product ^= a;
            a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
        end
        return product;
    endfunction

    // g(x) = (x - a^0)(x - a^1)...(x - a^15), generator[i] is the x^i term
    function automatic void build_generator();
        logic [7:0] root;
        for (int i = 0; i < 17; i++) generator[i] = 8'd0;
        generator[0] = 8'd1;
        root = 8'd1;
        for (int r = 0; r < 16; r++) begin
            for (int i = 16; i > 0; i--) begin
                generator[i] = generator[i - 1] ^ gf_multiply(generator[i], root);
            end
            generator[0] = gf_multiply(generator[0], root);
            root = gf_multiply(root, 8'd2);
        end
    endfunction

    // Symbol n of the codeword is block n/8, bits 8(n%8)+7..8(n%8), and the
    // coefficient of x^(247-n). Parity fills blocks 29 and 30.
    function automatic void encode(ref logic [63:0] blocks [31]);
        logic [7:0] remainder [16];
        logic [7:0] feedback;
        for (int i = 0; i < 16; i++) remainder[i] = 8'd0;
        for (int n = 0; n < 232; n++) begin
            feedback = blocks[n / 8][8 * (n % 8) +: 8] ^ remainder[15];
            for (int i = 15; i > 0; i--) remainder[i] = remainder[i - 1] ^ gf_multiply(feedback, generator[i]);
            remainder[0] = gf_multiply(feedback, generator[0]);
        end
        for (int n = 232; n < 248; n++) begin
            blocks[n / 8][8 * (n % 8) +: 8] = remainder[247 - n];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Transmitter
    // ------------------------------------------------------------------------

    localparam logic [7:0] CODE_AM    = 8'h78;
    localparam logic [7:0] CODE_IDLE  = 8'h1E;
    localparam logic [7:0] CODE_EVENT = 8'hE1;
    localparam logic [7:0] CODE_PAD   = 8'h87;

    typedef struct {
        logic [1:0]  header;
        logic [63:0] payload;
        int          codeword;
        int          position;
    } block_t;

    typedef struct {
        block_t lane [2];
    } slot_t;

    typedef struct {
        logic [191:0] data;
        bit           event_flag;
        int           first_codeword;
        int           last_codeword;
    } frame_t;

    slot_t  schedule [$];
    frame_t frames [$];
    int     codeword_count = 0;
    int     marker_count = 0;
    int     errors_planted = 0;

    // frame assembly on the sender side
    logic [63:0] frame_blocks [3];
    int          frame_fill = 0;
    int          frame_first = 0;
    bit          event_next = 0;

    function automatic block_t control_block(logic [7:0] code, logic [55:0] rest);
        block_t block;
        block.header = 2'b01;
        block.payload = {rest, code};
        block.codeword = -1;
        block.position = -1;
        return block;
    endfunction

    function automatic void push_control(logic [7:0] code);
        slot_t slot;
        slot.lane[0] = control_block(code, 56'd0);
        slot.lane[1] = control_block(code, 56'd0);
        schedule.push_back(slot);
    endfunction

    function automatic void push_am();
        slot_t slot;
        slot.lane[0] = control_block(CODE_AM, {40'd0, 8'(marker_count), 8'(2 * LINK)});
        slot.lane[1] = control_block(CODE_AM, {40'd0, 8'(marker_count), 8'(2 * LINK + 1)});
        schedule.push_back(slot);
        marker_count++;
    endfunction

    function automatic void add_to_frame(logic [63:0] block, int codeword);
        if (frame_fill == 0) frame_first = codeword;
        frame_blocks[frame_fill] = block;
        frame_fill++;
        if (frame_fill == 3) begin
            frame_t frame;
            frame.data = {frame_blocks[2], frame_blocks[1], frame_blocks[0]};
            frame.event_flag = event_next;
            frame.first_codeword = frame_first;
            frame.last_codeword = codeword;
            frames.push_back(frame);
            event_next = 0;
            frame_fill = 0;
        end
    endfunction

    // A marker period of codewords. Control blocks go only into a slot
    // boundary that is also a frame boundary: the EVENT before link data
    // block event_at, the PAD in the last codeword at pad_block.
    function automatic void push_period(int codewords, int event_at, int pad_block, int error_codeword,
                                        int error_count);
        logic [63:0] stream [$];
        int          owner [$];
        int          position [$];
        frame_fill = 0;
        for (int c = 0; c < codewords; c++) begin
            logic [63:0] blocks [31];
            bit          padded;
            padded = (c == codewords - 1) && (pad_block > 0);
            for (int b = 0; b < 29; b++) begin
                blocks[b] = (padded && (b >= pad_block)) ? 64'd0 : {$urandom, $urandom};
                if (31 * c + b == event_at) event_next = 1;
                if (!(padded && (b >= pad_block))) add_to_frame(blocks[b], codeword_count);
            end
            encode(blocks);
            if (c == error_codeword) begin
                for (int e = 0; e < error_count; e++) begin
                    blocks[(7 * e + 3) % 31][8 * (e % 8) +: 8] ^= 8'(17 * e + 5);
                    errors_planted++;
                end
            end
            for (int b = 0; b < 31; b++) begin
                stream.push_back(blocks[b]);
                owner.push_back(codeword_count);
                position.push_back(b);
            end
            codeword_count++;
        end

        push_am();
        for (int n = 0; n < stream.size(); n += 2) begin
            slot_t slot;
            if (n == event_at) push_control(CODE_EVENT);
            if ((pad_block > 0) && (owner[n] == codeword_count - 1) && (position[n] == pad_block)) begin
                push_control(CODE_PAD);
            end
            for (int j = 0; j < 2; j++) begin
                slot.lane[j].header = 2'b10;
                slot.lane[j].payload = stream[n + j];
                slot.lane[j].codeword = owner[n + j];
                slot.lane[j].position = position[n + j];
            end
            schedule.push_back(slot);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Line
    // ------------------------------------------------------------------------

    bit          line_bits [2][$];
    logic [57:0] scrambler [2];
    longint      bits_queued [2];
    longint      words_sent = 0;
    int          ready_edge [int];
    longint      ready_word [int];

    // header bit 0 goes first, and only the payload is scrambled
    function automatic void send_block(int lane, block_t block);
        logic bit_now;
        line_bits[lane].push_back(block.header[0]);
        line_bits[lane].push_back(block.header[1]);
        for (int i = 0; i < 64; i++) begin
            bit_now = block.payload[i] ^ scrambler[lane][38] ^ scrambler[lane][57];
            scrambler[lane] = {scrambler[lane][56:0], bit_now};
            line_bits[lane].push_back(bit_now);
        end
        bits_queued[lane] += 66;
        if (block.position == 30) begin
            ready_word[block.codeword] = (bits_queued[lane] - 1) / 32;
        end
    endfunction

    always @(negedge clk) begin
        while ((line_bits[0].size() < 32) || (line_bits[1].size() < 32)) begin
            slot_t slot;
            if (schedule.size() > 0) begin
                slot = schedule.pop_front();
            end else begin
                slot.lane[0] = control_block(CODE_IDLE, 56'd0);
                slot.lane[1] = control_block(CODE_IDLE, 56'd0);
            end
            send_block(0, slot.lane[0]);
            send_block(1, slot.lane[1]);
        end
        for (int i = 0; i < 32; i++) begin
            lane0_data[i] = line_bits[0].pop_front();
            lane1_data[i] = line_bits[1].pop_front();
        end
        foreach (ready_word[c]) begin
            if (ready_word[c] == words_sent) begin
                ready_edge[c] = edge_count + 1;
            end
        end
        words_sent++;
    end

    // ------------------------------------------------------------------------
    // Frame checker
    // ------------------------------------------------------------------------

    int  next_frame = 0;
    int  latency_worst = 0;
    int  latency_done [int];
    int  faults = 0;
    int  frames_seen = 0;
    bit  corrupt = 0;

    initial corrupt = $test$plusargs("corrupt");

    always @(posedge clk) begin
        if (link_fault) faults++;
        if (frame_valid && frame_ready) begin
            frames_seen++;
            if (next_frame >= frames.size()) begin
                fail("frame out with none expected");
            end else begin
                frame_t expected;
                expected = frames[next_frame];
                if (corrupt && (next_frame == 100)) expected.data[130] ^= 1'b1;
                if (frame_data != expected.data) fail($sformatf("frame %0d data differs", next_frame));
                if (frame_event != expected.event_flag) fail($sformatf("frame %0d frame_event %0d", next_frame, frame_event));
                if (frame_error) fail($sformatf("frame %0d flagged uncorrectable", next_frame));
                for (int c = expected.first_codeword; c <= expected.last_codeword; c++) begin
                    if (!latency_done.exists(c)) begin
                        int latency;
                        latency = edge_count + 1 - ready_edge[c];
                        latency_done[c] = latency;
                        if (latency > latency_worst) latency_worst = latency;
                    end
                end
                next_frame++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    task automatic read_register(input logic [3:0] address, output logic [31:0] value);
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_write = 1'b0;
        cfg_addr  = address;
        @(negedge clk);
        cfg_valid = 1'b0;
        repeat (4) begin
            if (cfg_ack) break;
            @(negedge clk);
        end
        if (!cfg_ack) fail("no cfg_ack");
        value = cfg_rdata;
    endtask

    task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        read_register(address, value);
        $display("%-16s %0d", name, value);
        if (value !== expected) fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_frames(input int limit);
        int start;
        start = edge_count;
        while (next_frame < frames.size()) begin
            @(posedge clk);
            if (edge_count - start > limit) begin
                fail($sformatf("%0d frames missing", frames.size() - next_frame));
                break;
            end
        end
        repeat (20) @(posedge clk);
    endtask

    initial begin
        logic [31:0] status;
        int          bist_cycles;

        build_generator();
        scrambler[0] = 58'h2A5_5A5A_1234_5678;
        scrambler[1] = 58'h155_0F0F_8765_4321;
        bits_queued[0] = 0;
        bits_queued[1] = 0;
        for (int i = 0; i < LANE1_SKEW_BITS; i++) begin
            line_bits[1].push_back(1'($urandom));
            bits_queued[1]++;
        end
        for (int i = 0; i < LEAD_SLOTS; i++) push_control(CODE_IDLE);

        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        while (!rst_done) @(posedge clk);

        // One full marker period with an EVENT and a few errors, then a
        // short period that ends in a padded codeword. Codeword 2 starts at
        // link block 62, so block 70 is a slot and frame boundary.
        push_period(48, 70, 0, 3, 3);
        push_period(6, -1, 11, 1, 8);
        for (int i = 0; i < 40; i++) push_control(CODE_IDLE);
        wait_frames(8000);

        // Memory BIST in mid-life, then the link locks again from scratch
        bist_run = 1'b1;
        bist_cycles = 0;
        while (!bist_done && (bist_cycles < 3000)) begin
            @(posedge clk);
            bist_cycles++;
        end
        if (!bist_done) fail("BIST did not finish");
        if (bist_fail) fail("BIST failed");
        $display("BIST finished after %0d cycles, fail %0d", bist_cycles, bist_fail);
        repeat (5) @(posedge clk);
        bist_run = 1'b0;
        faults = 0;
        for (int i = 0; i < LEAD_SLOTS; i++) push_control(CODE_IDLE);
        push_period(6, 12, 17, 4, 5);
        for (int i = 0; i < 40; i++) push_control(CODE_IDLE);
        wait_frames(4000);

        if (faults != 0) fail($sformatf("%0d link_fault pulses on a clean stream", faults));

        // registers
        read_register(4'd0, status);
        $display("LINK_STATUS      %08x", status);
        if (status[2:0] != 3'b111) fail("lanes not locked or deskew not aligned");
        if (status[15:8] != 8'(2 * LINK)) fail("lane 0 AM number");
        if (status[23:16] != 8'(2 * LINK + 1)) fail("lane 1 AM number");
        if (status[25:24] != 2'(LINK)) fail("link_id in LINK_STATUS");
        expect_register(4'd2, codeword_count, "CODEWORDS");
        expect_register(4'd3, errors_planted, "CORRECTED");
        expect_register(4'd4, 0, "UNCORRECTABLE");
        expect_register(4'd5, 0, "LOCK_LOSSES");
        expect_register(4'd7, 0, "OVERFLOWS");
        expect_register(4'd8, 0, "HEADER_ERRORS");
        expect_register(4'd9, 0, "MARKER_ERRORS");
        expect_register(4'd10, frames_seen, "FRAMES");
        read_register(4'd6, status);
        $display("DESKEW_RESTARTS  %0d", status);

        $display("frames %0d of %0d, codewords %0d, errors corrected %0d", next_frame, frames.size(),
                 codeword_count, errors_planted);
        $display("last symbol at the pins to first frame out: %0d cycles at most", latency_worst);
        if (latency_worst > 64) fail("decode latency over 64 cycles");
        if (scan_out != 4'b0000) fail("scan_out not tied low");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #400us;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
