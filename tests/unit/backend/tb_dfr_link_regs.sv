// ============================================================================
// tb_dfr_link_regs.sv
// Unit testbench of the link register block
// ============================================================================

`timescale 1ns/1ps

module tb_dfr_link_regs;

    logic clk = 1'b0;
    logic reset_n = 1'b0;

    always #3.75 clk = ~clk;

    logic        cfg_valid = 1'b0;
    logic        cfg_write = 1'b0;
    logic [3:0]  cfg_addr = 4'd0;
    logic [31:0] cfg_wdata = 32'd0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;

    logic [1:0]  link_id = 2'd2;
    logic        lane0_locked = 1'b0;
    logic        lane1_locked = 1'b0;
    logic        deskew_aligned = 1'b0;
    logic [2:0]  decoded_slots = 3'd0;
    logic [7:0]  lane0_am_lane = 8'd0;
    logic [7:0]  lane1_am_lane = 8'd0;

    // counter events, in register order from CODEWORDS
    logic        codeword_decoded = 1'b0;
    logic [3:0]  symbols_corrected = 4'd0;
    logic        codeword_failed = 1'b0;
    logic        lane0_lock_lost = 1'b0;
    logic        lane1_lock_lost = 1'b0;
    logic        deskew_restart = 1'b0;
    logic        overflow = 1'b0;
    logic        lane0_header_error = 1'b0;
    logic        lane1_header_error = 1'b0;
    logic        marker_error = 1'b0;
    logic        frame_sent = 1'b0;

    logic [6:0]  am_age_limit;

    dfr_link_regs dut (.*);

    int errors = 0;
    int cycle = 0;

    always @(posedge clk) cycle++;

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Register bus
    // ------------------------------------------------------------------------

    task automatic access(input bit write, input logic [3:0] address, input logic [31:0] data,
                          output logic [31:0] read_value);
        int waited;
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_addr  = address;
        cfg_wdata = data;
        @(negedge clk);
        cfg_valid = 1'b0;
        cfg_write = 1'($urandom);
        cfg_addr  = 4'($urandom);
        cfg_wdata = $urandom;
        waited = 1;
        while (!cfg_ack) begin
            @(negedge clk);
            waited++;
            if (waited > 3) begin
                fail($sformatf("no cfg_ack within 3 cycles (index %0d)", address));
                break;
            end
        end
        read_value = cfg_rdata;
        if (write && (cfg_rdata != 32'd0)) fail("cfg_rdata not 0 on a write");
        @(negedge clk);
        if (cfg_ack) fail("cfg_ack longer than one cycle");
    endtask

    task automatic check_read(input logic [3:0] address, input logic [31:0] expected);
        logic [31:0] value;
        access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("index %0d read %08x, expected %08x", address, value, expected));
        end
    endtask

    task automatic write_register(input logic [3:0] address, input logic [31:0] data);
        logic [31:0] value;
        access(1'b1, address, data, value);
    endtask

    // ------------------------------------------------------------------------
    // Event driver and counter model
    // ------------------------------------------------------------------------

    longint expected_count [2:10];

    task automatic clear_model(input logic [8:0] mask);
        for (int i = 0; i < 9; i++) begin
            if (mask[i]) expected_count[i + 2] = 0;
        end
    endtask

    task automatic burst(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            codeword_decoded   = 1'($urandom % 3 == 0);
            symbols_corrected  = 4'($urandom % 9);
            codeword_failed    = 1'($urandom % 5 == 0);
            lane0_lock_lost    = 1'($urandom % 4 == 0);
            lane1_lock_lost    = 1'($urandom % 4 == 0);
            deskew_restart     = 1'($urandom % 6 == 0);
            overflow           = 1'($urandom % 7 == 0);
            lane0_header_error = 1'($urandom % 2 == 0);
            lane1_header_error = 1'($urandom % 3 == 0);
            marker_error       = 1'($urandom % 8 == 0);
            frame_sent         = 1'($urandom % 2 == 0);
            expected_count[2]  += codeword_decoded;
            expected_count[3]  += symbols_corrected;
            expected_count[4]  += codeword_failed;
            expected_count[5]  += lane0_lock_lost + lane1_lock_lost;
            expected_count[6]  += deskew_restart;
            expected_count[7]  += overflow;
            expected_count[8]  += lane0_header_error + lane1_header_error;
            expected_count[9]  += marker_error;
            expected_count[10] += frame_sent;
        end
        @(negedge clk);
        codeword_decoded   = 1'b0;
        symbols_corrected  = 4'd0;
        codeword_failed    = 1'b0;
        lane0_lock_lost    = 1'b0;
        lane1_lock_lost    = 1'b0;
        deskew_restart     = 1'b0;
        overflow           = 1'b0;
        lane0_header_error = 1'b0;
        lane1_header_error = 1'b0;
        marker_error       = 1'b0;
        frame_sent         = 1'b0;
        // let the registered increments land before reading
        repeat (3) @(negedge clk);
    endtask

    task automatic check_counters();
        for (int i = 2; i <= 10; i++) begin
            check_read(4'(i), 32'(expected_count[i]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] value;
        bit corrupt;

        corrupt = $test$plusargs("corrupt");
        for (int i = 2; i <= 10; i++) expected_count[i] = 0;

        repeat (3) @(posedge clk);
        reset_n = 1'b1;
        repeat (3) @(posedge clk);

        // reset values
        check_read(4'd0, 32'h0200_0000);
        check_read(4'd1, 32'h0000_0060);
        if (am_age_limit != 7'd96) fail("AM age limit not 96 after reset");
        for (int i = 2; i <= 15; i++) check_read(4'(i), 32'd0);

        // status fields
        lane0_locked   = 1'b1;
        lane1_locked   = 1'b0;
        deskew_aligned = 1'b1;
        decoded_slots  = 3'd5;
        lane0_am_lane  = 8'h04;
        lane1_am_lane  = 8'hA5;
        link_id        = 2'd3;
        check_read(4'd0, {6'd0, 2'd3, 8'hA5, 8'h04, 2'd0, 3'd5, 1'b1, 1'b0, 1'b1});
        lane1_locked   = 1'b1;
        decoded_slots  = 3'd7;
        check_read(4'd0, {6'd0, 2'd3, 8'hA5, 8'h04, 2'd0, 3'd7, 1'b1, 1'b1, 1'b1});

        // configuration
        write_register(4'd1, 32'hFFFF_FF9B);
        check_read(4'd1, 32'h0000_001B);
        if (am_age_limit != 7'h1B) fail("AM age limit not taken from LINK_CONFIG");
        write_register(4'd1, 32'd96);
        check_read(4'd1, 32'd96);

        // counters
        burst(200);
        check_counters();

        // writes to read-only and unused indices are ignored
        for (int i = 0; i <= 15; i++) begin
            if ((i != 1) && (i != 11)) write_register(4'(i), 32'hFFFF_FFFF);
        end
        check_read(4'd0, {6'd0, 2'd3, 8'hA5, 8'h04, 2'd0, 3'd7, 1'b1, 1'b1, 1'b1});
        check_read(4'd1, 32'd96);
        check_counters();
        check_read(4'd11, 32'd0);
        for (int i = 12; i <= 15; i++) check_read(4'(i), 32'd0);

        // selective clear
        write_register(4'd11, 32'h0000_0155);
        clear_model(9'h155);
        check_counters();
        burst(100);
        check_counters();
        write_register(4'd11, 32'hFFFF_FFFF);
        clear_model(9'h1FF);
        check_counters();

        // Clear against increment. The event in the cycle of cfg_valid
        // reaches the counter at the edge of the clear and is lost. The one
        // a cycle later counts.
        @(negedge clk);
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr  = 4'd11;
        cfg_wdata = 32'h0000_0100;
        frame_sent = 1'b1;
        @(negedge clk);
        cfg_valid  = 1'b0;
        frame_sent = 1'b1;
        @(negedge clk);
        frame_sent = 1'b0;
        repeat (4) @(negedge clk);
        check_read(4'd10, 32'd1);
        write_register(4'd11, 32'h0000_0100);

        // Saturation, from a value loaded into the counter.
        @(negedge clk);
        dut.counter[1] = 32'hFFFF_FFF9;
        dut.counter[3] = 32'hFFFF_FFFE;
        @(negedge clk);
        symbols_corrected = 4'd5;
        lane0_lock_lost   = 1'b1;
        lane1_lock_lost   = 1'b1;
        @(negedge clk);
        symbols_corrected = 4'd0;
        lane0_lock_lost   = 1'b0;
        lane1_lock_lost   = 1'b0;
        repeat (3) @(negedge clk);
        check_read(4'd3, 32'hFFFF_FFFE);
        check_read(4'd5, 32'hFFFF_FFFF);
        symbols_corrected = 4'd8;
        @(negedge clk);
        symbols_corrected = 4'd0;
        repeat (3) @(negedge clk);
        check_read(4'd3, corrupt ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        lane0_lock_lost = 1'b1;
        @(negedge clk);
        lane0_lock_lost = 1'b0;
        repeat (3) @(negedge clk);
        check_read(4'd5, 32'hFFFF_FFFF);

        // core reset clears everything
        reset_n = 1'b0;
        repeat (2) @(negedge clk);
        reset_n = 1'b1;
        repeat (2) @(negedge clk);
        check_read(4'd1, 32'h0000_0060);
        check_read(4'd3, 32'd0);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #100us;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
