// ============================================================================
// dfr_reset_skew.sv
// Skewed reset arrival at the register crossing
// ============================================================================

`timescale 1ns/1ps

package dfr_reset_skew_pkg;

    bit  enabled = 1'b0;

    // A term that moves this close before a clock edge resolves late in the
    // registers that sample it
    real aperture_ns = 1.0;

    // Registers on the crossing's path that a reset still clears without a
    // clock edge, with the delay of each clear after its reset (ns). Each
    // entry is applied by the module bound into the register's module.
    localparam real IRQ_CLEAR_NS          = 0.4;
    localparam real RST_DONE_CLEAR_NS [4] = '{0.2, 0.9, 0.5, 0.7};

    // Requests and responses that the bench places its resets against
    event issue_write_rose;
    event finish_rose;
    event core_hit_rose;
    event link_hit_rose;
    int   watched_link = 0;

    // Late resolutions, and moves of a term of an unreset crossing register
    // between clock edges, which the mended crossing must never show
    int  late_resolutions = 0;
    int  moved_terms      = 0;

endpackage

// ----------------------------------------------------------------------------
// Synchronizer first stages
// ----------------------------------------------------------------------------

// Bound into every synchronizer. An input that moves inside the aperture
// leaves the first stage at its old value for one more cycle, as a
// metastable stage that resolves the wrong way.
module dfr_sync_late (
    input logic clk,
    input logic reset_n,
    input logic data_in
);

    import dfr_reset_skew_pkg::*;

    realtime moved_at = -1.0;

    always @(posedge data_in or negedge data_in) begin
        moved_at = $realtime;
    end

    always @(posedge clk) begin
        realtime edge_time;
        logic    previous;

        edge_time = $realtime;
        previous  = dfr_sync.stage[0];
        if (enabled && reset_n && moved_at > 0.0 && moved_at < edge_time && edge_time - moved_at <= aperture_ns * 1.0ns) begin
            #0.001;
            if (dfr_sync.stage[0] !== previous) begin
                late_resolutions++;
                dfr_sync.stage[0] = previous;
            end
        end
    end

endmodule

// ----------------------------------------------------------------------------
// AXI half
// ----------------------------------------------------------------------------

module dfr_axi_reset_skew (
    input logic axi_clk,
    input logic axi_rst_n,
    input logic issue_write,
    input logic issue_read
);

    import dfr_reset_skew_pkg::*;

    logic kept_irq;

    always @(negedge axi_rst_n) begin
        if (enabled) begin
            kept_irq = dfr_axi_slave.irq;
            force dfr_axi_slave.irq = kept_irq;
            fork
                begin
                    #(IRQ_CLEAR_NS);
                    release dfr_axi_slave.irq;
                    dfr_axi_slave.irq = 1'b0;
                end
            join_none
        end
    end

    // A request term that moves between edges leaves the toggle and busy
    // with the value from before the move, while the address, data and
    // direction take the one after it, which is the partial request of a
    // metastable edge.
    logic    issue_settled = 1'b0;
    realtime moved_at      = -1.0;

    always @(issue_write or issue_read) begin
        if (enabled && (issue_write | issue_read) != issue_settled) begin
            moved_at = $realtime;
        end
    end

    always @(posedge issue_write) begin
        -> issue_write_rose;
    end

    always @(posedge axi_clk) begin
        realtime edge_time;
        bit      moved;
        bit      late;

        edge_time = $realtime;
        moved = enabled && moved_at > 0.0 && moved_at < edge_time;
        late  = moved && edge_time - moved_at <= aperture_ns * 1.0ns && issue_settled && !(issue_write | issue_read);
        #0.001;
        if (moved) begin
            moved_terms++;
            $display("reset_skew: issue_write or issue_read moved %0.3f ns before an axi_clk edge", (edge_time - moved_at) / 1.0ns);
        end
        if (late) begin
            late_resolutions++;
            dfr_axi_slave.request_toggle = ~dfr_axi_slave.request_toggle;
            dfr_axi_slave.busy           = 1'b1;
        end
        issue_settled = issue_write | issue_read;
        moved_at      = -1.0;
    end

endmodule

// ----------------------------------------------------------------------------
// Core half
// ----------------------------------------------------------------------------

module dfr_core_reset_skew (
    input logic clk,
    input logic finish
);

    import dfr_reset_skew_pkg::*;

    // finish falling between edges leaves the acknowledge toggle with the
    // value from before the fall and the read data with the one after
    logic    finish_settled = 1'b0;
    realtime moved_at       = -1.0;

    always @(finish) begin
        if (enabled && finish != finish_settled) begin
            moved_at = $realtime;
        end
    end

    always @(posedge finish) begin
        -> finish_rose;
    end

    always @(posedge clk) begin
        realtime edge_time;
        bit      moved;
        bit      late;

        edge_time = $realtime;
        moved = enabled && moved_at > 0.0 && moved_at < edge_time;
        late  = moved && edge_time - moved_at <= aperture_ns * 1.0ns && finish_settled && !finish;
        #0.001;
        if (moved) begin
            moved_terms++;
            $display("reset_skew: finish moved %0.3f ns before a clk edge", (edge_time - moved_at) / 1.0ns);
        end
        if (late) begin
            late_resolutions++;
            dfr_core_bridge.acknowledge_toggle = ~dfr_core_bridge.acknowledge_toggle;
        end
        finish_settled = finish;
        moved_at       = -1.0;
    end

endmodule

// ----------------------------------------------------------------------------
// Core registers
// ----------------------------------------------------------------------------

// The core registers clear at the reset pin while the response stage, which
// has no reset, may be taking a read. A read value that moves inside the
// aperture is taken as alternate bits of the old and new value.
module dfr_core_regs_reset_skew (
    input logic        clk,
    input logic        hit,
    input logic [31:0] read_data
);

    import dfr_reset_skew_pkg::*;

    localparam logic [31:0] OLD_BITS = 32'hAAAA_AAAA;

    logic [31:0] settled_data;
    realtime     moved_at = -1.0;

    always @(read_data) begin
        if (read_data !== settled_data) begin
            moved_at = $realtime;
        end
    end

    always @(posedge hit) begin
        -> core_hit_rose;
    end

    always @(posedge clk) begin
        realtime     edge_time;
        bit          late;
        logic [31:0] previous;
        logic [31:0] current;

        edge_time = $realtime;
        previous  = settled_data;
        current   = read_data;
        late      = enabled && hit && !dfr_core_regs.request_write && moved_at > 0.0 && moved_at < edge_time
                    && edge_time - moved_at <= aperture_ns * 1.0ns && previous !== current;
        #0.001;
        if (late) begin
            late_resolutions++;
            dfr_core_regs.response_rdata_out = (previous & OLD_BITS) | (current & ~OLD_BITS);
        end
        settled_data = read_data;
        moved_at     = -1.0;
    end

endmodule

// ----------------------------------------------------------------------------
// Slices
// ----------------------------------------------------------------------------

// The reset-done synchronizer clears at the reset pin, each slice after its
// own delay. Where its output moves inside the aperture before an edge that
// takes a partition request, cfg_valid keeps the value from before the move
// and reject takes the one after it.
module dfr_slice_reset_skew (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] link,
    input logic       link_hit,
    input logic       rst_done_synced
);

    import dfr_reset_skew_pkg::*;

    logic [1:0] kept_stage;
    logic       settled_done = 1'b0;
    realtime    moved_at     = -1.0;

    always @(negedge rst_n) begin
        if (enabled) begin
            kept_stage = dfr_slice.u_rst_done_sync.stage;
            force dfr_slice.u_rst_done_sync.stage = kept_stage;
            fork
                begin
                    #(RST_DONE_CLEAR_NS[link]);
                    release dfr_slice.u_rst_done_sync.stage;
                    dfr_slice.u_rst_done_sync.stage = 2'b00;
                end
            join_none
        end
    end

    always @(posedge rst_done_synced or negedge rst_done_synced) begin
        moved_at = $realtime;
    end

    always @(posedge link_hit) begin
        if (link == 2'(watched_link)) begin
            -> link_hit_rose;
        end
    end

    always @(posedge clk) begin
        realtime edge_time;
        bit      late;
        bit      hit;
        logic    previous;

        edge_time = $realtime;
        hit       = link_hit;
        previous  = settled_done;
        late      = enabled && moved_at > 0.0 && moved_at < edge_time && edge_time - moved_at <= aperture_ns * 1.0ns
                    && previous !== rst_done_synced;
        #0.001;
        if (late) begin
            late_resolutions++;
            dfr_slice.rst_done_out[link] = previous;
            if (hit) begin
                dfr_slice.cfg_valid = previous;
            end
        end
        settled_done = rst_done_synced;
        moved_at     = -1.0;
    end

endmodule

bind dfr_sync dfr_sync_late u_reset_skew (
    .clk     (clk),
    .reset_n (reset_n),
    .data_in (data_in)
);

bind dfr_axi_slave dfr_axi_reset_skew u_reset_skew (
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .issue_write (issue_write),
    .issue_read  (issue_read)
);

bind dfr_core_bridge dfr_core_reset_skew u_reset_skew (
    .clk    (clk),
    .finish (finish)
);

bind dfr_core_regs dfr_core_regs_reset_skew u_reset_skew (
    .clk       (clk),
    .hit       (hit),
    .read_data (read_data)
);

bind dfr_slice dfr_slice_reset_skew u_reset_skew (
    .clk             (clk),
    .rst_n           (rst_n),
    .link            (2'(LINK)),
    .link_hit        (link_hit),
    .rst_done_synced (rst_done_synced)
);
