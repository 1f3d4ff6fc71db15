// ============================================================================
// scan_link_tb.sv
// Scan shift through the link partition's chains
// ============================================================================

`timescale 1ns/1ps

module scan_link_tb;

    localparam real SCAN_PERIOD = 40.0;

    logic       clk = 1'b0;
    logic       rst_n;
    logic [3:0] scan_in;
    logic [3:0] scan_out;
    int         failures;

    always #(SCAN_PERIOD / 2) clk = ~clk;

    // ------------------------------------------------------------------------
    // Partition in shift mode
    // ------------------------------------------------------------------------
    // test_mode takes the reset synchronizers out of the reset path and opens
    // the clock gates. Functional inputs stay at 0.
    dfr_link dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .rst_done    (),
        .lane0_data  (32'd0),
        .lane1_data  (32'd0),
        .frame_data  (),
        .frame_valid (),
        .frame_event (),
        .frame_error (),
        .frame_ready (1'b0),
        .link_fault  (),
        .cfg_valid   (1'b0),
        .cfg_write   (1'b0),
        .cfg_addr    (4'd0),
        .cfg_wdata   (32'd0),
        .cfg_ack     (),
        .cfg_rdata   (),
        .link_id     (2'd0),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .bist_run    (1'b0),
        .bist_done   (),
        .bist_fail   ()
    );

    scan_chain_check #(.CHAINS(4)) u_check (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        rst_n = 1'b1;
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
