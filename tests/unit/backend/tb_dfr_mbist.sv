// ============================================================================
// tb_dfr_mbist.sv
// Unit testbench of the March C- engine
// ============================================================================

`timescale 1ns/1ps

module tb_dfr_mbist;

    localparam int MARCH_READS  = 5 * 256;
    localparam int MARCH_WRITES = 5 * 256;

    logic clk = 1'b0;
    logic reset_n = 1'b0;

    always #3.75 clk = ~clk;

    // ------------------------------------------------------------------------
    // Engine and four SRAMs
    // ------------------------------------------------------------------------

    logic        bist_run;
    logic        bist_done;
    logic        bist_fail;
    logic        datapath_hold;
    logic        bist_enable;
    logic        bist_write_enable;
    logic [7:0]  bist_write_address;
    logic [31:0] bist_write_data;
    logic        bist_read_enable;
    logic [7:0]  bist_read_address;
    logic [3:0][31:0] read_data;

    dfr_mbist dut (
        .clk                (clk),
        .reset_n            (reset_n),
        .bist_run           (bist_run),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .datapath_hold      (datapath_hold),
        .bist_enable        (bist_enable),
        .bist_write_enable  (bist_write_enable),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read_enable   (bist_read_enable),
        .bist_read_address  (bist_read_address),
        .read_data0         (read_data[0]),
        .read_data1         (read_data[1]),
        .read_data2         (read_data[2]),
        .read_data3         (read_data[3])
    );

    // Functional traffic stands for the data path, which is reset one cycle
    // after datapath_hold as in the partition.
    logic       datapath_reset_n;
    logic       traffic_write;
    logic       traffic_read;
    logic [7:0] traffic_write_address;
    logic [7:0] traffic_read_address;

    // +ignore_hold keeps the traffic running, to show the monitor firing.
    bit ignore_hold = 1'b0;

    initial ignore_hold = $test$plusargs("ignore_hold");

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            datapath_reset_n <= 1'b0;
        end else begin
            datapath_reset_n <= !datapath_hold || ignore_hold;
        end
    end

    always_ff @(posedge clk or negedge datapath_reset_n) begin
        if (!datapath_reset_n) begin
            traffic_write <= 1'b0;
            traffic_read  <= 1'b0;
        end else begin
            traffic_write <= 1'b1;
            traffic_read  <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        logic [7:0] address;
        address = 8'($urandom);
        traffic_write_address <= address;
        traffic_read_address  <= address ^ 8'h80;
    end

    dfr_sram_2p u_ram0 (.clk(clk), .write_enable(traffic_write), .write_address(traffic_write_address), .write_data(32'h1234_5678),
        .read_enable(traffic_read), .read_address(traffic_read_address), .read_data(read_data[0]),
        .bist_enable(bist_enable), .bist_write_enable(bist_write_enable), .bist_write_address(bist_write_address),
        .bist_write_data(bist_write_data), .bist_read_enable(bist_read_enable), .bist_read_address(bist_read_address));
    dfr_sram_2p u_ram1 (.clk(clk), .write_enable(traffic_write), .write_address(traffic_write_address), .write_data(32'h1234_5678),
        .read_enable(traffic_read), .read_address(traffic_read_address), .read_data(read_data[1]),
        .bist_enable(bist_enable), .bist_write_enable(bist_write_enable), .bist_write_address(bist_write_address),
        .bist_write_data(bist_write_data), .bist_read_enable(bist_read_enable), .bist_read_address(bist_read_address));
    dfr_sram_2p u_ram2 (.clk(clk), .write_enable(traffic_write), .write_address(traffic_write_address), .write_data(32'h1234_5678),
        .read_enable(traffic_read), .read_address(traffic_read_address), .read_data(read_data[2]),
        .bist_enable(bist_enable), .bist_write_enable(bist_write_enable), .bist_write_address(bist_write_address),
        .bist_write_data(bist_write_data), .bist_read_enable(bist_read_enable), .bist_read_address(bist_read_address));
    dfr_sram_2p u_ram3 (.clk(clk), .write_enable(traffic_write), .write_address(traffic_write_address), .write_data(32'h1234_5678),
        .read_enable(traffic_read), .read_address(traffic_read_address), .read_data(read_data[3]),
        .bist_enable(bist_enable), .bist_write_enable(bist_write_enable), .bist_write_address(bist_write_address),
        .bist_write_data(bist_write_data), .bist_read_enable(bist_read_enable), .bist_read_address(bist_read_address));

    // ------------------------------------------------------------------------
    // Port monitor
    // ------------------------------------------------------------------------

    int  errors = 0;
    int  cycle = 0;
    int  reads = 0;
    int  writes = 0;
    bit  access_before = 1'b0;
    bit  enable_before = 1'b0;
    bit  change_pending = 1'b0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Values are sampled before the edge, as the SRAM sees them. A BIST_EN
    // change at an edge needs no access at that edge nor at the next.
    always @(posedge clk) begin
        bit access_now;
        cycle++;
        access_now = traffic_write || traffic_read || bist_write_enable || bist_read_enable;
        if (change_pending && access_now) begin
            fail("access in the cycle after a BIST_EN change");
        end
        change_pending = 1'b0;
        if (bist_enable != enable_before) begin
            if (access_before) fail("access at the edge of a BIST_EN change");
            if (access_now) fail("access at the edge of a BIST_EN change");
            change_pending = 1'b1;
        end
        enable_before = bist_enable;
        access_before = access_now;

        if (bist_enable && bist_write_enable && bist_read_enable && (bist_write_address == bist_read_address)) begin
            fail("BIST read and write on one address");
        end
        if (bist_enable && (traffic_write || traffic_read)) begin
            fail("functional access while BIST_EN is set");
        end
        if (bist_enable && bist_write_enable) writes++;
        if (bist_enable && bist_read_enable) reads++;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic run_test(input bit expect_fail, output int cycles);
        int start;
        reads  = 0;
        writes = 0;
        start  = cycle;
        bist_run <= 1'b1;
        while (!bist_done) begin
            @(posedge clk);
            if (cycle - start > 4000) begin
                fail("bist_done never rose");
                break;
            end
        end
        cycles = cycle - start;
        if (!datapath_hold) fail("data path released while bist_run is high");
        if (bist_enable) fail("BIST_EN still set at bist_done");
        if (reads != MARCH_READS) fail($sformatf("%0d reads, expected %0d", reads, MARCH_READS));
        if (writes != MARCH_WRITES) fail($sformatf("%0d writes, expected %0d", writes, MARCH_WRITES));
        if (bist_fail != expect_fail) fail($sformatf("bist_fail %0d, expected %0d", bist_fail, expect_fail));
        repeat (20) @(posedge clk);
        if (!bist_done) fail("bist_done dropped while bist_run is high");
        bist_run <= 1'b0;
        repeat (3) @(posedge clk);
        if (bist_done || bist_fail) fail("bist_done or bist_fail still set after bist_run fell");
        repeat (3) @(posedge clk);
        if (datapath_hold) fail("data path still held after bist_run fell");
    endtask

    initial begin
        bit expect_fail;
        int cycles;
        int abort_at;

        expect_fail = $test$plusargs("expect_fail");
        bist_run = 1'b0;
        repeat (3) @(posedge clk);
        reset_n <= 1'b1;
        repeat (10) @(posedge clk);

        if (datapath_hold || bist_done || bist_enable) fail("engine active after reset");

        // full test
        run_test(expect_fail, cycles);
        $display("bist_run to bist_done: %0d cycles", cycles);

        // abort in mid-march, then a full test again
        abort_at = 300 + ($urandom % 1000);
        bist_run <= 1'b1;
        repeat (abort_at) @(posedge clk);
        bist_run <= 1'b0;
        repeat (10) @(posedge clk);
        if (bist_done) fail("bist_done after an aborted test");
        if (bist_enable) fail("BIST_EN still set after an abort");
        if (datapath_hold) fail("data path still held after an abort");
        repeat (20) @(posedge clk);

        run_test(expect_fail, cycles);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
