// ============================================================================
// tb_axi.sv
// AXI4-Lite slave and register crossing
// ============================================================================

`timescale 1ns/1ps

module tb_axi;

    // ------------------------------------------------------------------------
    // Clocks, resets, watchdog
    // ------------------------------------------------------------------------

    // axi_clk rises with every other clk edge, as the divider outside does.
    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic test_mode = 1'b0;
    logic rst_n = 1'b0;
    logic s_axi_aresetn = 1'b0;
    int   errors = 0;

    always begin
        #3.75 clk = 1'b1;
        #3.75 clk = 1'b0;
    end

    always begin
        #3.75 axi_clk = 1'b1;
        #7.5 axi_clk = 1'b0;
        #3.75;
    end

    initial begin
        #500_000;
        $display("watchdog: bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Design: reset synchronizers, AXI slave, core half
    // ------------------------------------------------------------------------

    logic        core_rst_n;
    logic        axi_rst_n;

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;
    logic        irq;

    logic        core_running;
    logic        core_open;
    logic        axi_open;
    logic        request_toggle;
    logic        request_write;
    logic [6:0]  request_address;
    logic [31:0] request_wdata;
    logic        acknowledge_toggle;
    logic        acknowledge_error;
    logic [31:0] acknowledge_rdata;
    logic        chain_valid;
    logic        chain_write;
    logic [6:0]  chain_address;
    logic [31:0] chain_wdata;
    logic        response_valid = 1'b0;
    logic        response_error = 1'b0;
    logic [31:0] response_rdata = '0;
    logic [3:0]  rst_done = 4'd0;
    logic        irq_pending = 1'b0;

    dfr_reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .test_mode    (test_mode),
        .sync_reset_n (core_rst_n)
    );

    dfr_reset_sync u_axi_reset (
        .clk          (axi_clk),
        .reset_n      (s_axi_aresetn),
        .test_mode    (test_mode),
        .sync_reset_n (axi_rst_n)
    );

    dfr_axi_slave u_axi (
        .axi_clk            (axi_clk),
        .axi_rst_n          (axi_rst_n),
        .s_axi_awaddr       (awaddr),
        .s_axi_awvalid      (awvalid),
        .s_axi_awready      (awready),
        .s_axi_wdata        (wdata),
        .s_axi_wstrb        (wstrb),
        .s_axi_wvalid       (wvalid),
        .s_axi_wready       (wready),
        .s_axi_bresp        (bresp),
        .s_axi_bvalid       (bvalid),
        .s_axi_bready       (bready),
        .s_axi_araddr       (araddr),
        .s_axi_arvalid      (arvalid),
        .s_axi_arready      (arready),
        .s_axi_rdata        (rdata),
        .s_axi_rresp        (rresp),
        .s_axi_rvalid       (rvalid),
        .s_axi_rready       (rready),
        .irq                (irq),
        .core_running       (core_running),
        .core_open          (core_open),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_error  (acknowledge_error),
        .acknowledge_rdata  (acknowledge_rdata),
        .rst_done           (rst_done),
        .irq_pending        (irq_pending),
        .axi_open           (axi_open),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata)
    );

    dfr_core_bridge u_bridge (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .axi_open           (axi_open),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_wdata      (request_wdata),
        .core_running       (core_running),
        .core_open          (core_open),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_error  (acknowledge_error),
        .acknowledge_rdata  (acknowledge_rdata),
        .chain_valid        (chain_valid),
        .chain_write        (chain_write),
        .chain_address      (chain_address),
        .chain_wdata        (chain_wdata),
        .response_valid     (response_valid),
        .response_error     (response_error),
        .response_rdata     (response_rdata)
    );

    // ------------------------------------------------------------------------
    // Register chain model on clk
    // ------------------------------------------------------------------------

    // Writes take effect when the request reaches its register, as in the
    // core registers. The core reset empties the chain.
    logic [31:0] core_register [128];
    int          chain_requests = 0;
    int          chain_latency = 0;
    int          next_latency = 0;
    int          countdown = 0;
    logic        pending_write;
    logic [31:0] pending_rdata;
    logic        pending_error;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            response_valid <= 1'b0;
            countdown = 0;
        end else begin
            response_valid <= 1'b0;
            if (chain_valid) begin
                if (countdown != 0) begin
                    errors++;
                    $error("chain: request while one is open");
                end
                chain_requests++;
                pending_write = chain_write;
                pending_error = 1'b0;
                pending_rdata = 32'd0;
                if (chain_write) begin
                    core_register[chain_address] = chain_wdata;
                end else begin
                    pending_rdata = core_register[chain_address];
                end
                countdown = (next_latency != 0) ? next_latency : 2 + (chain_requests % 9);
                next_latency = 0;
                chain_latency = countdown;
            end else if (countdown != 0) begin
                countdown--;
                if (countdown == 0) begin
                    response_valid <= 1'b1;
                    response_error <= pending_error;
                    response_rdata <= pending_rdata;
                end
            end
        end
    end

    // A request may only leave the core half while it is open.
    always @(posedge clk) begin
        if (chain_valid && !core_open && core_rst_n) begin
            errors++;
            $error("chain: request while the core half is closed");
        end
    end

    // ------------------------------------------------------------------------
    // AXI monitor
    // ------------------------------------------------------------------------

    int writes_accepted = 0;
    int reads_accepted = 0;
    int write_responses = 0;
    int read_responses = 0;
    bit address_seen;
    bit data_seen;

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            if (awready || wready || arready || bvalid || rvalid) begin
                errors++;
                $error("axi: ready or valid high while the interface is in reset");
            end
            writes_accepted = 0;
            reads_accepted  = 0;
            write_responses = 0;
            read_responses  = 0;
            address_seen    = 1'b0;
            data_seen       = 1'b0;
        end else begin
            if (awvalid && awready) begin
                address_seen = 1'b1;
            end
            if (wvalid && wready) begin
                data_seen = 1'b1;
            end
            if (address_seen && data_seen) begin
                writes_accepted++;
                address_seen = 1'b0;
                data_seen    = 1'b0;
            end
            if (arvalid && arready) begin
                reads_accepted++;
            end
            if (bvalid && bready) begin
                write_responses++;
                if (write_responses > writes_accepted) begin
                    errors++;
                    $error("axi: write response without a write");
                end
            end
            if (rvalid && rready) begin
                read_responses++;
                if (read_responses > reads_accepted) begin
                    errors++;
                    $error("axi: read response without a read");
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI master
    // ------------------------------------------------------------------------

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    longint axi_cycle = 0;
    bit     master_abort = 1'b0;
    longint write_done_cycle;
    longint read_done_cycle;

    always @(posedge axi_clk) begin
        axi_cycle <= axi_cycle + 1;
    end

    // completed is 0 when the AXI reset ended the access. A reset pulse
    // between two edges is passed to the master through master_abort. The
    // master drives and samples on the falling edge, where every output of
    // the design is settled, and a handshake seen there completes at the
    // next rising edge.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [1:0] response,
                             output bit completed);
        bit address_done;
        bit data_done;
        completed    = 1'b0;
        response     = 2'bxx;
        master_abort = 1'b0;
        @(negedge axi_clk);
        awaddr  = address;
        awvalid = 1'b1;
        wdata   = data;
        wstrb   = strobe;
        wvalid  = 1'b1;
        bready  = 1'b1;
        address_done = 1'b0;
        data_done    = 1'b0;
        while (!(address_done && data_done)) begin
            bit address_now;
            bit data_now;
            address_now = awvalid && awready;
            data_now    = wvalid && wready;
            @(negedge axi_clk);
            if (!s_axi_aresetn || master_abort) begin
                awvalid = 1'b0;
                wvalid  = 1'b0;
                bready  = 1'b0;
                return;
            end
            if (address_now) begin
                address_done = 1'b1;
                awvalid = 1'b0;
            end
            if (data_now) begin
                data_done = 1'b1;
                wvalid = 1'b0;
            end
        end
        while (!bvalid) begin
            @(negedge axi_clk);
            if (!s_axi_aresetn || master_abort) begin
                bready = 1'b0;
                return;
            end
        end
        response = bresp;
        @(negedge axi_clk);
        bready = 1'b0;
        completed = 1'b1;
        write_done_cycle = axi_cycle;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response, output bit completed);
        bit accepted;
        completed    = 1'b0;
        response     = 2'bxx;
        data         = 'x;
        master_abort = 1'b0;
        @(negedge axi_clk);
        araddr  = address;
        arvalid = 1'b1;
        rready  = 1'b1;
        do begin
            accepted = arvalid && arready;
            @(negedge axi_clk);
            if (!s_axi_aresetn || master_abort) begin
                arvalid = 1'b0;
                rready  = 1'b0;
                return;
            end
        end while (!accepted);
        arvalid = 1'b0;
        while (!rvalid) begin
            @(negedge axi_clk);
            if (!s_axi_aresetn || master_abort) begin
                rready = 1'b0;
                return;
            end
        end
        data     = rdata;
        response = rresp;
        @(negedge axi_clk);
        rready = 1'b0;
        completed = 1'b1;
        read_done_cycle = axi_cycle;
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected, input string what);
        logic [1:0] response;
        bit         completed;
        axi_write(address, data, 4'hF, response, completed);
        if (!completed || response !== expected) begin
            errors++;
            $error("%s: write 0x%03h gave %b (completed %0d), expected %b", what, address,
                   response, completed, expected);
        end
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                               input logic [1:0] expected, input string what);
        logic [31:0] data;
        logic [1:0]  response;
        bit          completed;
        axi_read(address, data, response, completed);
        if (!completed || response !== expected || data !== expected_data) begin
            errors++;
            $error("%s: read 0x%03h gave 0x%08h %b (completed %0d), expected 0x%08h %b", what,
                   address, data, response, completed, expected_data, expected);
        end
    endtask

    task automatic expect_value(input longint got, input longint expected, input string what);
        if (got != expected) begin
            errors++;
            $error("%s: %0d, expected %0d", what, got, expected);
        end
    endtask

    task automatic wait_axi(input int count);
        repeat (count) @(posedge axi_clk);
    endtask

    // Waits until RESET_STATUS reads 0x1F.
    task automatic wait_ready();
        logic [31:0] data;
        logic [1:0]  response;
        bit          completed;
        for (int i = 0; i < 100; i++) begin
            axi_read(12'h004, data, response, completed);
            if (completed && data == 32'h1F) begin
                return;
            end
        end
        errors++;
        $error("RESET_STATUS never reached 0x1F");
    endtask

    localparam logic [11:0] ID             = 12'h000;
    localparam logic [11:0] RESET_STATUS   = 12'h004;
    localparam logic [11:0] EVENT_TIMEOUT  = 12'h020;
    localparam logic [11:0] EVENT_SETS     = 12'h024;
    localparam logic [11:0] LINK2_CONFIG   = 12'h184;

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic [1:0]  response;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          completed;
        bit          write_completed;
        bit          read_completed;
        int          count_before;

        for (int i = 0; i < 128; i++) begin
            core_register[i] = 32'h5000_0000 + 32'(i);
        end

        #100;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        wait_axi(4);

        // --------------------------------------------------------------------
        $display("test status: partitions still in reset");
        read_expect(ID, 32'h4446_5231, OKAY, "ID");
        read_expect(RESET_STATUS, 32'h01, OKAY, "RESET_STATUS, links in reset");
        read_expect(12'h008, 32'd0, OKAY, "unused AXI word");
        write_expect(ID, 32'hFFFF_FFFF, OKAY, "write to ID");
        read_expect(ID, 32'h4446_5231, OKAY, "ID after a write");
        count_before = chain_requests;
        read_expect(EVENT_TIMEOUT, 32'd0, SLVERR, "core read before rst_done");
        write_expect(EVENT_TIMEOUT, 32'd5, SLVERR, "core write before rst_done");
        read_expect(12'h200, 32'd0, SLVERR, "unmapped core read before rst_done");
        expect_value(chain_requests, count_before, "chain requests before rst_done");
        rst_done = 4'hF;
        wait_ready();

        // --------------------------------------------------------------------
        $display("test access: core and link registers");
        write_expect(EVENT_TIMEOUT, 32'd99, OKAY, "core write");
        read_expect(EVENT_TIMEOUT, 32'd99, OKAY, "core read");
        write_expect(LINK2_CONFIG, 32'h0000_0044, OKAY, "link write");
        read_expect(LINK2_CONFIG, 32'h0000_0044, OKAY, "link read");
        expect_value(core_register[7'h08], 99, "core register in the chain");
        expect_value(core_register[7'h61], 32'h44, "link register in the chain");

        count_before = chain_requests;
        axi_write(EVENT_TIMEOUT, 32'd7, 4'h7, response, completed);
        expect_value(response, OKAY, "partial strobe response");
        read_expect(12'h040, 32'd0, OKAY, "unmapped core word");
        read_expect(12'h0FC, 32'd0, OKAY, "unmapped core word");
        read_expect(12'h200, 32'd0, OKAY, "unmapped core word");
        read_expect(12'hFFC, 32'd0, OKAY, "unmapped core word");
        write_expect(12'h300, 32'd1, OKAY, "unmapped core write");
        expect_value(chain_requests, count_before, "chain requests for ignored accesses");
        read_expect(EVENT_TIMEOUT, 32'd99, OKAY, "after a partial strobe");

        // --------------------------------------------------------------------
        $display("test order: read and write accepted in one cycle");
        fork
            axi_write(EVENT_SETS, 32'hAAAA_0001, 4'hF, write_response, write_completed);
            axi_read(EVENT_SETS, data, read_response, read_completed);
        join
        expect_value(data, 32'h5000_0009, "read beside a write returns the old value");
        expect_value(write_response, OKAY, "write beside a read");
        read_expect(EVENT_SETS, 32'hAAAA_0001, OKAY, "read after the write");

        fork
            axi_write(EVENT_SETS, 32'hAAAA_0002, 4'hF, write_response, write_completed);
            begin
                @(negedge axi_clk);
                axi_read(EVENT_SETS, data, read_response, read_completed);
            end
        join
        expect_value(data, 32'hAAAA_0002, "read accepted after a write returns the new value");

        fork
            begin
                axi_read(EVENT_SETS, data, read_response, read_completed);
            end
            begin
                @(negedge axi_clk);
                axi_write(EVENT_SETS, 32'hAAAA_0003, 4'hF, write_response, write_completed);
            end
        join
        expect_value(data, 32'hAAAA_0002, "read accepted before a write returns the old value");

        // --------------------------------------------------------------------
        $display("test channels: a local read passes a slow core write");
        next_latency = 40;
        fork
            axi_write(LINK2_CONFIG, 32'h55, 4'hF, write_response, write_completed);
            begin
                wait_axi(3);
                axi_read(ID, data, read_response, read_completed);
            end
        join
        if (!(read_done_cycle < write_done_cycle)) begin
            errors++;
            $error("channels: the local read waited for the core write");
        end
        expect_value(data, 32'h4446_5231, "local read beside a core write");

        // --------------------------------------------------------------------
        $display("test core reset: read in flight");
        irq_pending = 1'b1;
        wait_axi(3);
        expect_value(irq, 1, "irq");
        next_latency = 60;
        fork
            axi_read(LINK2_CONFIG, data, read_response, read_completed);
            begin
                wait_axi(6);
                #3.1;
                rst_n = 1'b0;
                rst_done = 4'h0;
            end
        join
        expect_value(read_completed, 1, "read across a core reset completes");
        expect_value(read_response, SLVERR, "read across a core reset");
        expect_value(data, 0, "read data across a core reset");
        read_expect(ID, 32'h4446_5231, OKAY, "ID in core reset");
        read_expect(RESET_STATUS, 32'h00, OKAY, "RESET_STATUS in core reset");
        expect_value(irq, 1, "irq kept in core reset");
        read_expect(EVENT_TIMEOUT, 32'd0, SLVERR, "core read in core reset");

        $display("test core reset: write in the first cycle after it ends");
        @(posedge axi_clk);
        #2.2;
        rst_n = 1'b1;
        count_before = chain_requests;
        write_expect(EVENT_TIMEOUT, 32'd11, SLVERR, "write in the first cycle after core reset");
        expect_value(chain_requests, count_before, "chain requests after core reset");
        wait_axi(10);
        rst_done = 4'hF;
        wait_ready();
        write_expect(EVENT_TIMEOUT, 32'd12, OKAY, "write after RESET_STATUS is 0x1F");
        read_expect(EVENT_TIMEOUT, 32'd12, OKAY, "read after RESET_STATUS is 0x1F");

        // Depending on the phase of the reset, the open access ends either by
        // the core half's own acknowledge or by the AXI half closing, so the
        // reset is applied once in each clk phase. The toggle is set to 1
        // first, so that the core half's clear is an edge on it.
        for (int phase = 0; phase < 2; phase++) begin
            $display("test core reset: write in flight, phase %0d", phase);
            if (acknowledge_toggle == 1'b0) begin
                read_expect(EVENT_TIMEOUT, 32'd12, OKAY, "read to set the toggle");
            end
            next_latency = 50;
            fork
                axi_write(EVENT_SETS, 32'hBBBB_0001 + 32'(phase), 4'hF, write_response,
                          write_completed);
                begin
                    wait_axi(8);
                    #(1.7 + 7.5 * phase);
                    rst_n = 1'b0;
                    rst_done = 4'h0;
                    wait_axi(3);
                    #0.4;
                    rst_n = 1'b1;
                end
            join
            expect_value(write_response, SLVERR, "write across a core reset");
            wait_axi(8);
            rst_done = 4'hF;
            wait_ready();
            read_expect(EVENT_SETS, 32'hBBBB_0001 + 32'(phase), OKAY,
                        "write applied before the core reset");
        end

        // After the core reset the AXI side sees the core up one axi_clk cycle
        // before the crossing has opened. A write completed in that cycle must
        // wait for the crossing and not answer SLVERR. The partitions' rst_done
        // is left high to open that window.
        $display("test core reset: write decided before the crossing opens");
        rst_n = 1'b0;
        wait_axi(4);
        @(posedge axi_clk);
        #8.5;
        rst_n = 1'b1;
        @(negedge axi_clk);
        awaddr  = EVENT_TIMEOUT;
        awvalid = 1'b1;
        bready  = 1'b1;
        begin
            bit window;
            window = 1'b0;
            for (int i = 0; i < 20 && !window; i++) begin
                @(negedge axi_clk);
                if (awready) begin
                    awvalid = 1'b0;
                end
                #1.0;
                if (core_running && !core_open) begin
                    window = 1'b1;
                end
            end
            if (!window) begin
                errors++;
                $error("core reset: the cycle before the crossing opens was not found");
            end
        end
        wdata  = 32'd13;
        wstrb  = 4'hF;
        wvalid = 1'b1;
        @(negedge axi_clk);
        wvalid = 1'b0;
        awvalid = 1'b0;
        while (!bvalid) begin
            @(negedge axi_clk);
        end
        expect_value(bresp, OKAY, "write decided before the crossing opens");
        @(negedge axi_clk);
        bready = 1'b0;
        read_expect(EVENT_TIMEOUT, 32'd13, OKAY, "read after the crossing opens");

        // --------------------------------------------------------------------
        $display("test axi reset: write in flight, read in the first cycle after");
        next_latency = 30;
        fork
            axi_write(LINK2_CONFIG, 32'h0000_0077, 4'hF, write_response, write_completed);
            begin
                wait_axi(6);
                #4.4;
                s_axi_aresetn = 1'b0;
            end
        join
        expect_value(write_completed, 0, "write cut by the AXI reset");
        wait_axi(3);
        expect_value(axi_open, 0, "AXI half closed");
        expect_value(irq, 0, "irq in AXI reset");
        @(posedge axi_clk);
        s_axi_aresetn <= 1'b1;
        count_before = chain_requests;
        read_expect(LINK2_CONFIG, 32'h0000_0077, OKAY, "read in the first cycle after AXI reset");
        expect_value(chain_requests, count_before + 1, "chain requests after AXI reset");
        expect_value(irq, 1, "irq after AXI reset");

        $display("test axi reset: read in flight, short pulse, write in the first cycle after");
        next_latency = 35;
        fork
            axi_read(EVENT_TIMEOUT, data, read_response, read_completed);
            begin
                wait_axi(5);
                #2.0;
                s_axi_aresetn = 1'b0;
                master_abort  = 1'b1;
                #3.0;
                s_axi_aresetn = 1'b1;
            end
        join
        expect_value(read_completed, 0, "read cut by the AXI reset");
        write_expect(EVENT_TIMEOUT, 32'd21, OKAY, "write in the first cycle after AXI reset");
        read_expect(EVENT_TIMEOUT, 32'd21, OKAY, "read after AXI reset");
        expect_value(core_register[7'h08], 21, "core register after AXI reset");

        $display("test axi reset: write in flight, short pulse");
        next_latency = 35;
        fork
            axi_write(EVENT_TIMEOUT, 32'd23, 4'hF, write_response, write_completed);
            begin
                wait_axi(5);
                #2.0;
                s_axi_aresetn = 1'b0;
                master_abort  = 1'b1;
                #3.0;
                s_axi_aresetn = 1'b1;
            end
        join
        expect_value(write_completed, 0, "write cut by the AXI reset");
        wait_axi(30);
        expect_value(bvalid, 0, "no write response after the AXI reset");
        read_expect(EVENT_TIMEOUT, 32'd23, OKAY, "read after AXI reset");

        // --------------------------------------------------------------------
        // In test mode the reset pin reaches the core half directly, so a
        // short pulse is seen for one cycle only. The AXI half must still be
        // cleared before the core half opens, or its toggle repeats the last
        // request.
        $display("test core reset: one-cycle pulse in test mode");
        if (request_toggle == 1'b0) begin
            read_expect(EVENT_TIMEOUT, 32'd23, OKAY, "read to set the toggle");
        end
        test_mode = 1'b1;
        count_before = chain_requests;
        @(posedge axi_clk);
        #14.0;
        rst_n = 1'b0;
        #2.0;
        rst_n = 1'b1;
        wait_axi(20);
        test_mode = 1'b0;
        expect_value(chain_requests, count_before, "chain requests after a one-cycle core reset");
        read_expect(EVENT_TIMEOUT, 32'd23, OKAY, "read after a one-cycle core reset");

        // --------------------------------------------------------------------
        $display("test both resets: access in flight");
        next_latency = 30;
        fork
            axi_write(EVENT_TIMEOUT, 32'd31, 4'hF, write_response, write_completed);
            begin
                wait_axi(4);
                #1.1;
                rst_n = 1'b0;
                s_axi_aresetn = 1'b0;
                rst_done = 4'h0;
            end
        join
        expect_value(write_completed, 0, "write cut by both resets");
        wait_axi(5);
        #1.0;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        read_expect(EVENT_TIMEOUT, 32'd0, SLVERR, "read in the first cycle after both resets");
        rst_done = 4'hF;
        wait_ready();
        read_expect(EVENT_TIMEOUT, 32'd31, OKAY, "read after both resets");
        expect_value(writes_accepted, write_responses, "write responses");
        expect_value(reads_accepted, read_responses, "read responses");

        // --------------------------------------------------------------------
        wait_axi(10);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
