// ============================================================================
// tb_tap.sv
// Test access port: states, instructions, data registers
// ============================================================================

`timescale 1ns/1ps

module tb_tap;

    // ------------------------------------------------------------------------
    // Clock, watchdog, design
    // ------------------------------------------------------------------------

    logic       tck = 1'b0;
    logic       trst_n = 1'b0;
    logic       tms = 1'b1;
    logic       tdi = 1'b0;
    logic       tdo;
    logic       test_mode;
    logic       bist_run;
    logic       bist_running = 1'b0;
    logic [3:0] bist_done = 4'd0;
    logic [3:0] bist_fail = 4'd0;
    int         errors = 0;

    always #20 tck = ~tck;

    initial begin
        #1_000_000;
        $display("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    dfr_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (test_mode),
        .bist_run     (bist_run),
        .bist_running (bist_running),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Reference state machine and tdo monitor
    // ------------------------------------------------------------------------

    typedef enum int {
        TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
        EXIT2_DR, UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR,
        UPDATE_IR
    } state_t;

    state_t state = TEST_LOGIC_RESET;

    function automatic state_t next_state(state_t current, logic mode);
        case (current)
            TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
            default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    endfunction

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state(state, tms);
        end
    end

    // tdo is driven only in the shift states, and changes only on the
    // falling edge of tck.
    always @(posedge tck) begin
        if (trst_n && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
            errors++;
            $error("tdo high in state %s", state.name());
        end
    end

    always @(tdo) begin
        if (trst_n && tck !== 1'b0) begin
            errors++;
            $error("tdo changed while tck is high");
        end
    end

    // ------------------------------------------------------------------------
    // TAP master
    // ------------------------------------------------------------------------

    task automatic step(input logic mode, input logic data, output logic out);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        out = tdo;
    endtask

    task automatic steps(input logic mode, input int count);
        logic out;
        repeat (count) begin
            step(mode, 1'b0, out);
        end
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic out;
        steps(1'b1, 2);
        steps(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, instruction[i], out);
            captured[i] = out;
        end
        steps(1'b1, 1);
        steps(1'b0, 1);
    endtask

    task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
        logic out;
        captured = '0;
        steps(1'b1, 1);
        steps(1'b0, 2);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, value[i], out);
            captured[i] = out;
        end
        steps(1'b1, 1);
        steps(1'b0, 1);
    endtask

    task automatic load_instruction(input logic [3:0] instruction);
        logic [3:0] captured;
        shift_ir(instruction, captured);
        if (captured !== 4'b0001) begin
            errors++;
            $error("IR capture 0b%b, expected 0b0001", captured);
        end
    endtask

    task automatic expect_value(input longint got, input longint expected, input string what);
        if (got != expected) begin
            errors++;
            $error("%s: 0x%0h, expected 0x%0h", what, got, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    localparam logic [3:0] IDCODE    = 4'b0001;
    localparam logic [3:0] SCAN_MODE = 4'b1000;
    localparam logic [3:0] MBIST     = 4'b1001;
    localparam logic [3:0] BYPASS    = 4'b1111;

    initial begin
        logic [63:0] captured;
        logic        out;

        #55;
        trst_n = 1'b1;
        steps(1'b1, 2);
        steps(1'b0, 1);

        // --------------------------------------------------------------------
        $display("test idcode: selected by reset, 32 bits");
        shift_dr(64'h0, 32, captured);
        expect_value(captured[31:0], 32'h1DF0_1001, "IDCODE after trst_n");
        shift_dr(64'hFFFF_FFFF_0000_0000, 64, captured);
        expect_value(captured[31:0], 32'h1DF0_1001, "IDCODE, first 32 bits");
        expect_value(captured[63:32], 32'h0000_0000, "IDCODE, tdi after 32 bits");
        expect_value(test_mode, 0, "test_mode after reset");
        expect_value(bist_run, 0, "bist_run after reset");

        $display("test idcode: shift interrupted by Pause-DR");
        steps(1'b1, 1);
        steps(1'b0, 2);
        for (int i = 0; i < 12; i++) begin
            step(1'b0, 1'b0, out);
            captured[i] = out;
        end
        step(1'b1, 1'b0, out);
        captured[12] = out;
        steps(1'b0, 3);
        steps(1'b1, 1);
        steps(1'b0, 1);
        for (int i = 13; i < 32; i++) begin
            step(i == 31, 1'b0, out);
            captured[i] = out;
        end
        steps(1'b1, 1);
        steps(1'b0, 1);
        expect_value(captured[31:0], 32'h1DF0_1001, "IDCODE through Pause-DR");

        // --------------------------------------------------------------------
        $display("test bypass: IR 1111 and an unused code");
        load_instruction(BYPASS);
        shift_dr(64'h0000_0000_0000_B5A3, 17, captured);
        expect_value(captured[16:0], 17'h0_B5A3 << 1, "BYPASS delay of one bit");
        load_instruction(4'b0101);
        shift_dr(64'h0000_0000_0000_3C69, 15, captured);
        expect_value(captured[14:0], 15'h3C69 << 1, "unused code acts as BYPASS");
        expect_value(test_mode, 0, "test_mode in BYPASS");
        expect_value(bist_run, 0, "bist_run in BYPASS");

        // --------------------------------------------------------------------
        $display("test scan mode: test_mode while current, BYPASS register");
        steps(1'b1, 2);
        steps(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, SCAN_MODE[i], out);
        end
        step(1'b1, 1'b0, out);
        expect_value(test_mode, 0, "test_mode before the falling edge in Update-IR");
        step(1'b0, 1'b0, out);
        expect_value(test_mode, 1, "test_mode after the falling edge in Update-IR");
        shift_dr(64'h0000_0000_0000_00A7, 9, captured);
        expect_value(captured[8:0], 9'h0A7 << 1, "SCAN_MODE selects BYPASS");
        expect_value(test_mode, 1, "test_mode held");
        load_instruction(IDCODE);
        expect_value(test_mode, 0, "test_mode after IDCODE");

        // --------------------------------------------------------------------
        $display("test mbist: bist_run and the status register");
        load_instruction(MBIST);
        expect_value(bist_run, 1, "bist_run in MBIST");
        expect_value(test_mode, 0, "test_mode in MBIST");
        bist_running = 1'b1;
        bist_done    = 4'b1011;
        bist_fail    = 4'b0010;
        steps(1'b0, 3);
        shift_dr(64'h0000_0000_0000_01FF, 18, captured);
        expect_value(captured[8:0], {4'b0010, 4'b1011, 1'b1}, "MBIST status");
        expect_value(captured[17:9], 9'h1FF, "MBIST register length");
        bist_running = 1'b0;
        bist_done    = 4'b0000;
        bist_fail    = 4'b0000;
        steps(1'b0, 3);
        shift_dr(64'h0, 9, captured);
        expect_value(captured[8:0], 9'h000, "MBIST status cleared");

        // --------------------------------------------------------------------
        $display("test reset: five TMS-high clocks");
        expect_value(bist_run, 1, "bist_run before TMS reset");
        steps(1'b1, 5);
        expect_value(state, TEST_LOGIC_RESET, "reference state");
        @(negedge tck);
        #1;
        expect_value(bist_run, 0, "bist_run in Test-Logic-Reset");
        steps(1'b0, 1);
        shift_dr(64'h0, 32, captured);
        expect_value(captured[31:0], 32'h1DF0_1001, "IDCODE after TMS reset");

        $display("test reset: trst_n without a clock");
        load_instruction(SCAN_MODE);
        expect_value(test_mode, 1, "test_mode before trst_n");
        @(posedge tck);
        #7;
        trst_n = 1'b0;
        #3;
        expect_value(test_mode, 0, "test_mode right after trst_n");
        expect_value(tdo, 0, "tdo right after trst_n");
        @(negedge tck);
        #5;
        trst_n = 1'b1;
        steps(1'b0, 1);
        shift_dr(64'h0, 32, captured);
        expect_value(captured[31:0], 32'h1DF0_1001, "IDCODE after trst_n");

        // --------------------------------------------------------------------
        steps(1'b0, 2);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
