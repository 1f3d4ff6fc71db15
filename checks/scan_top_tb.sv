// ============================================================================
// scan_top_tb.sv
// Scan shift through all chains of the top and partitions
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

    localparam real SCAN_PERIOD = 40.0;
    localparam real TCK_PERIOD  = 40.0;

    logic        clk = 1'b0;
    logic        tck = 1'b0;
    logic        tms;
    logic        tdi;
    logic        trst_n;
    logic        scan_en;
    logic [19:0] scan_in;
    logic [19:0] scan_out;
    logic [19:0] pattern_in;
    int          failures;

    always #(SCAN_PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------------
    // Top in shift mode
    // ------------------------------------------------------------------------
    // The scan clock drives clk and axi_clk alike. Functional inputs stay at
    // 0 and the resets are released.
    dfr_top dut (
        .clk           (clk),
        .axi_clk       (clk),
        .rst_n         (1'b1),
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
        .s_axi_aresetn (1'b1),
        .irq           (),
        .tck           (tck),
        .tms           (tms),
        .tdi           (tdi),
        .trst_n        (trst_n),
        .tdo           (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    scan_chain_check #(.CHAINS(20)) u_check (
        .clk      (clk),
        .scan_in  (pattern_in),
        .scan_out (scan_out)
    );

    assign scan_in = scan_en ? pattern_in : '0;

    // ------------------------------------------------------------------------
    // TAP access
    // ------------------------------------------------------------------------
    task automatic tap_step(input logic mode, input logic data);
        tms = mode;
        tdi = data;
        #(TCK_PERIOD / 2) tck = 1'b1;
        #(TCK_PERIOD / 2) tck = 1'b0;
    endtask

    // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
    task automatic tap_instruction(input logic [3:0] code);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, code[bit_index]);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        tms     = 1'b1;
        tdi     = 1'b0;
        trst_n  = 1'b0;
        scan_en = 1'b0;
        #(TCK_PERIOD * 2);
        trst_n = 1'b1;
        repeat (5) tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_instruction(4'b1000);
        scan_en = 1'b1;
        u_check.run(failures);
        if (failures == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL (%0d errors)", failures);
        end
        $finish;
    end

    initial begin
        #(SCAN_PERIOD * 5000);
        $display("SCAN FAIL (watchdog)");
        $finish;
    end

endmodule
