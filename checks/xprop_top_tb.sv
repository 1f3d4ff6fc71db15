// ============================================================================
// xprop_top_tb.sv
// Control outputs free of X and Z after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_top_tb;

    localparam real CLK_PERIOD = 7.5;
    localparam real TCK_PERIOD = 40.0;
    localparam int  RUN_CYCLES = 3000;
    localparam int  SETTLE     = 4;

    logic         clk     = 1'b0;
    logic         axi_clk = 1'b0;
    logic         tck     = 1'b0;
    logic         rst_n;
    logic         axi_rst_n;
    logic         trst_n;
    logic         tms;
    logic         tdi;
    logic [31:0]  lane_data [8];
    logic         tx_event;

    logic [11:0]  awaddr;
    logic         awvalid;
    logic [31:0]  wdata;
    logic         wvalid;
    logic         bready;
    logic [11:0]  araddr;
    logic         arvalid;
    logic         rready;

    logic         sample_valid;
    logic         sample_first;
    logic         awready;
    logic         wready;
    logic [1:0]   bresp;
    logic         bvalid;
    logic         arready;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
    logic         rvalid;
    logic         irq;
    logic         tdo;

    logic         checking = 1'b0;
    int           errors   = 0;
    int           checked  = 0;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always @(posedge clk) axi_clk <= ~axi_clk;

    dfr_top dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .lane0_data    (lane_data[0]),
        .lane1_data    (lane_data[1]),
        .lane2_data    (lane_data[2]),
        .lane3_data    (lane_data[3]),
        .lane4_data    (lane_data[4]),
        .lane5_data    (lane_data[5]),
        .lane6_data    (lane_data[6]),
        .lane7_data    (lane_data[7]),
        .tx_event      (tx_event),
        .sample_data   (),
        .sample_valid  (sample_valid),
        .sample_first  (sample_first),
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (4'hF),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .s_axi_aresetn (axi_rst_n),
        .irq           (irq),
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
    // Control outputs
    // ------------------------------------------------------------------------
    // The partitions' outputs are read at the ports of their instances, which
    // the RTL and the netlist share.
    localparam int TOP_SIGNALS  = 14;
    localparam int LINK_SIGNALS = 5;

    function automatic string link_signal_name(int index);
        case (index)
            0:       return "frame_valid";
            1:       return "cfg_ack";
            2:       return "rst_done";
            3:       return "link_fault";
            default: return "bist_done";
        endcase
    endfunction

    task automatic check_value(string name, logic [1:0] value, int width = 1);
        logic [1:0] used;
        used = (width == 2) ? value : {1'b0, value[0]};
        checked++;
        if ($isunknown(used)) begin
            if (errors < 40) begin
                if (width == 2) begin
                    $display("ERROR %s is %b at %0.1f ns", name, value, $realtime);
                end else begin
                    $display("ERROR %s is %b at %0.1f ns", name, value[0], $realtime);
                end
            end
            errors++;
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            check_value("sample_valid", sample_valid);
            check_value("sample_first", sample_first);
            check_value("s_axi_awready", awready);
            check_value("s_axi_wready", wready);
            check_value("s_axi_bvalid", bvalid);
            check_value("s_axi_bresp", bresp, 2);
            check_value("s_axi_arready", arready);
            check_value("s_axi_rvalid", rvalid);
            check_value("s_axi_rresp", rresp, 2);
            check_value("irq", irq);
            check_value("tdo", tdo);
            check_value("u_link0 frame_valid", dut.u_link0.frame_valid);
            check_value("u_link0 cfg_ack", dut.u_link0.cfg_ack);
            check_value("u_link0 rst_done", dut.u_link0.rst_done);
            check_value("u_link0 link_fault", dut.u_link0.link_fault);
            check_value("u_link0 bist_done", dut.u_link0.bist_done);
            check_value("u_link1 frame_valid", dut.u_link1.frame_valid);
            check_value("u_link1 cfg_ack", dut.u_link1.cfg_ack);
            check_value("u_link1 rst_done", dut.u_link1.rst_done);
            check_value("u_link1 link_fault", dut.u_link1.link_fault);
            check_value("u_link1 bist_done", dut.u_link1.bist_done);
            check_value("u_link2 frame_valid", dut.u_link2.frame_valid);
            check_value("u_link2 cfg_ack", dut.u_link2.cfg_ack);
            check_value("u_link2 rst_done", dut.u_link2.rst_done);
            check_value("u_link2 link_fault", dut.u_link2.link_fault);
            check_value("u_link2 bist_done", dut.u_link2.bist_done);
            check_value("u_link3 frame_valid", dut.u_link3.frame_valid);
            check_value("u_link3 cfg_ack", dut.u_link3.cfg_ack);
            check_value("u_link3 rst_done", dut.u_link3.rst_done);
            check_value("u_link3 link_fault", dut.u_link3.link_fault);
            check_value("u_link3 bist_done", dut.u_link3.bist_done);
        end
    end

    // ------------------------------------------------------------------------
    // Lane data
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++) begin
            lane_data[lane] <= #1 $urandom;
        end
    end

    // ------------------------------------------------------------------------
    // AXI access
    // ------------------------------------------------------------------------
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge axi_clk);
        awaddr  = address;
        awvalid = 1'b1;
        wdata   = data;
        wvalid  = 1'b1;
        bready  = 1'b1;
        fork
            begin
                do @(posedge axi_clk); while (awready !== 1'b1);
                #1 awvalid = 1'b0;
            end
            begin
                do @(posedge axi_clk); while (wready !== 1'b1);
                #1 wvalid = 1'b0;
            end
        join
        while (bvalid !== 1'b1) @(posedge axi_clk);
        @(posedge axi_clk);
        #1 bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge axi_clk);
        araddr  = address;
        arvalid = 1'b1;
        rready  = 1'b1;
        do @(posedge axi_clk); while (arready !== 1'b1);
        #1 arvalid = 1'b0;
        while (rvalid !== 1'b1) @(posedge axi_clk);
        data = rdata;
        @(posedge axi_clk);
        #1 rready = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // TAP access
    // ------------------------------------------------------------------------
    task automatic tap_step(input logic mode, input logic data);
        tms = mode;
        tdi = data;
        #(TCK_PERIOD / 2) tck = 1'b1;
        #(TCK_PERIOD / 2) tck = 1'b0;
    endtask

    // IDCODE scan: Run-Test/Idle, Shift-DR for 32 bits, back to Run-Test/Idle
    task automatic tap_idcode();
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            tap_step(bit_index == 31, 1'b1);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [31:0] value;

        rst_n     = 1'b0;
        axi_rst_n = 1'b0;
        trst_n    = 1'b0;
        tms       = 1'b1;
        tdi       = 1'b0;
        tx_event  = 1'b0;
        awaddr    = '0;
        awvalid   = 1'b0;
        wdata     = '0;
        wvalid    = 1'b0;
        bready    = 1'b0;
        araddr    = '0;
        arvalid   = 1'b0;
        rready    = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
            lane_data[lane] = '0;
        end

        repeat (10) @(posedge clk);
        trst_n = 1'b1;
        repeat (10) @(posedge clk);
        #1;
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        repeat (SETTLE) @(posedge clk);
        checking = 1'b1;
        $display("checking from %0.1f ns", $realtime);

        fork
            begin
                tap_step(1'b0, 1'b0);
                tap_idcode();
                tap_idcode();
            end
            begin
                axi_read(12'h000, value);
                $display("ID 0x%08h", value);
                for (int attempt = 0; attempt < 50; attempt++) begin
                    axi_read(12'h004, value);
                    if (value[4:0] == 5'h1F) begin
                        break;
                    end
                end
                $display("RESET_STATUS 0x%08h", value);
                axi_write(12'h014, 32'h0000_000F);
                axi_write(12'h010, 32'h0000_0001);
                axi_read(12'h01C, value);
                for (int link = 0; link < 4; link++) begin
                    axi_read(12'h100 + 12'h40 * link, value);
                    axi_write(12'h104 + 12'h40 * link, 32'h0000_0050);
                    axi_read(12'h104 + 12'h40 * link, value);
                end
                @(negedge clk);
                tx_event = 1'b1;
                @(negedge clk);
                tx_event = 1'b0;
                axi_read(12'h018, value);
            end
        join

        repeat (RUN_CYCLES) @(posedge clk);
        checking = 1'b0;
        $display("%0d values checked", checked);
        if (errors == 0 && checked > 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL (%0d unknown values)", errors);
        end
        $finish;
    end

    initial begin
        #(CLK_PERIOD * (RUN_CYCLES + 20000));
        $display("XPROP FAIL (watchdog)");
        $finish;
    end

endmodule
