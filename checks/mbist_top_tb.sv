// ============================================================================
// mbist_top_tb.sv
// Memory BIST of all partitions through the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_top_tb;

    localparam real CLK_PERIOD = 7.5;
    localparam real TCK_PERIOD = 40.0;
    localparam int  POLLS      = 40;
    localparam int  POLL_GAP   = 250;

    logic       clk     = 1'b0;
    logic       axi_clk = 1'b0;
    logic       tck     = 1'b0;
    logic       rst_n;
    logic       axi_rst_n;
    logic       tms;
    logic       tdi;
    logic       trst_n;
    logic       tdo;
    logic [8:0] status;
    int         errors = 0;

    // axi_clk is clk divided by two, rising with every other clk edge
    always #(CLK_PERIOD / 2) clk = ~clk;
    always @(posedge clk) axi_clk <= ~axi_clk;

    dfr_top dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .lane0_data    (32'd0),
        .lane1_data    (32'd0),
        .lane2_data    (32'd0),
        .lane3_data    (32'd0),
        .lane4_data    (32'd0),
        .lane5_data    (32'd0),
        .lane6_data    (32'd0),
        .lane7_data    (32'd0),
        .tx_event      (1'b0),
        .sample_data   (),
        .sample_valid  (),
        .sample_first  (),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_aresetn (axi_rst_n),
        .irq           (),
        .tck           (tck),
        .tms           (tms),
        .tdi           (tdi),
        .trst_n        (trst_n),
        .tdo           (tdo),
        .scan_en       (1'b0),
        .scan_in       (20'd0),
        .scan_out      ()
    );

    // ------------------------------------------------------------------------
    // TAP access
    // ------------------------------------------------------------------------
    // tdo changes on the falling edge, so it is read just before the rising
    // edge that shifts the next bit.
    task automatic tap_step(input logic mode, input logic data, output logic out);
        tms = mode;
        tdi = data;
        #(TCK_PERIOD / 2);
        out = tdo;
        tck = 1'b1;
        #(TCK_PERIOD / 2);
        tck = 1'b0;
    endtask

    task automatic tap_idle(input int count);
        logic out;
        repeat (count) tap_step(1'b0, 1'b0, out);
    endtask

    // Run-Test/Idle to Shift-IR, four bits, back to Run-Test/Idle
    task automatic tap_instruction(input logic [3:0] code);
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, code[bit_index], out);
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    // Capture and shift out the 9-bit status register
    task automatic tap_status(output logic [8:0] value);
        logic out;
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            tap_step(bit_index == 8, 1'b0, out);
            value[bit_index] = out;
        end
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic out;

        tms       = 1'b1;
        tdi       = 1'b0;
        trst_n    = 1'b0;
        rst_n     = 1'b0;
        axi_rst_n = 1'b0;
        #(TCK_PERIOD * 3);
        trst_n    = 1'b1;
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        repeat (5) tap_step(1'b1, 1'b0, out);
        tap_idle(4);

        tap_instruction(4'b1001);
        $display("MBIST instruction loaded at %0.1f ns", $realtime);

        status = '0;
        for (int poll = 0; poll < POLLS; poll++) begin
            tap_idle(POLL_GAP);
            tap_status(status);
            $display("status at %0.1f ns: run %b done %b fail %b", $realtime, status[0], status[4:1], status[8:5]);
            if ($isunknown(status) || status[4:1] == 4'b1111) begin
                break;
            end
        end

        if ($isunknown(status)) begin
            $display("ERROR status has unknown bits: %b", status);
            errors++;
        end else begin
            if (status[0] !== 1'b1) begin
                $display("ERROR run bit is 0 while MBIST is the instruction");
                errors++;
            end
            if (status[4:1] !== 4'b1111) begin
                $display("ERROR done is %b after %0d polls", status[4:1], POLLS);
                errors++;
            end
            if (status[8:5] !== 4'b0000) begin
                $display("ERROR fail is %b", status[8:5]);
                errors++;
            end
        end
        $display("result done %b fail %b", status[4:1], status[8:5]);
        if (errors == 0) begin
            $display("MBIST PASS");
        end else begin
            $display("MBIST FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #(TCK_PERIOD * (POLLS + 2) * (POLL_GAP + 20));
        $display("MBIST FAIL (watchdog)");
        $finish;
    end

endmodule
