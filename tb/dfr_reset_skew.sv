// ============================================================================
// dfr_reset_skew.sv
// Skewed reset arrival at the register crossing
// ============================================================================

`timescale 1ns/1ps

package dfr_reset_skew_pkg;

    bit   enabled = 1'b0;

    // A watched term that moves this close before its clock edge_time resolves
    // late in the registers that sample it
    real  aperture_ns = 1.0;

    // Requests and responses that the bench places its resets against
    event issue_write_rose;
    event finish_rose;

    int   hazards = 0;

endpackage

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

    logic       kept_write_issued;
    logic       kept_s_axi_bvalid;
    logic       kept_read_issued;
    logic       kept_s_axi_rvalid;
    logic       kept_read_first;
    logic [3:0] kept_rst_done_q;
    logic       kept_address_held;
    logic       kept_data_held;
    logic       kept_read_held;
    logic       kept_core_up;

    // Registers of the slave cleared by axi_rst_n without a clock, each with
    // the delay of its clear after the pin (ns) and its reset value. Each is
    // held at its value until its own clear arrives.
    always @(negedge axi_rst_n) begin
        if (enabled) begin
            skew_clear_write_issued (0.1);
            skew_clear_bvalid       (0.1);
            skew_clear_read_issued  (0.1);
            skew_clear_rvalid       (0.1);
            skew_clear_read_first   (0.3);
            skew_clear_rst_done     (0.5);
            skew_clear_address_held (0.6);
            skew_clear_data_held    (0.6);
            skew_clear_read_held    (0.6);
            skew_clear_core_up      (0.8);
        end
    end

    task automatic skew_clear_write_issued(input real delay);
        kept_write_issued = dfr_axi_slave.write_issued;
        force dfr_axi_slave.write_issued = kept_write_issued;
        fork begin #(delay); release dfr_axi_slave.write_issued; dfr_axi_slave.write_issued = 1'b0; end join_none
    endtask

    task automatic skew_clear_bvalid(input real delay);
        kept_s_axi_bvalid = dfr_axi_slave.s_axi_bvalid;
        force dfr_axi_slave.s_axi_bvalid = kept_s_axi_bvalid;
        fork begin #(delay); release dfr_axi_slave.s_axi_bvalid; dfr_axi_slave.s_axi_bvalid = 1'b0; end join_none
    endtask

    task automatic skew_clear_read_issued(input real delay);
        kept_read_issued = dfr_axi_slave.read_issued;
        force dfr_axi_slave.read_issued = kept_read_issued;
        fork begin #(delay); release dfr_axi_slave.read_issued; dfr_axi_slave.read_issued = 1'b0; end join_none
    endtask

    task automatic skew_clear_rvalid(input real delay);
        kept_s_axi_rvalid = dfr_axi_slave.s_axi_rvalid;
        force dfr_axi_slave.s_axi_rvalid = kept_s_axi_rvalid;
        fork begin #(delay); release dfr_axi_slave.s_axi_rvalid; dfr_axi_slave.s_axi_rvalid = 1'b0; end join_none
    endtask

    task automatic skew_clear_read_first(input real delay);
        kept_read_first = dfr_axi_slave.read_first;
        force dfr_axi_slave.read_first = kept_read_first;
        fork begin #(delay); release dfr_axi_slave.read_first; dfr_axi_slave.read_first = 1'b1; end join_none
    endtask

    task automatic skew_clear_rst_done(input real delay);
        kept_rst_done_q = dfr_axi_slave.rst_done_q;
        force dfr_axi_slave.rst_done_q = kept_rst_done_q;
        fork begin #(delay); release dfr_axi_slave.rst_done_q; dfr_axi_slave.rst_done_q = '0; end join_none
    endtask

    task automatic skew_clear_address_held(input real delay);
        kept_address_held = dfr_axi_slave.address_held;
        force dfr_axi_slave.address_held = kept_address_held;
        fork begin #(delay); release dfr_axi_slave.address_held; dfr_axi_slave.address_held = 1'b0; end join_none
    endtask

    task automatic skew_clear_data_held(input real delay);
        kept_data_held = dfr_axi_slave.data_held;
        force dfr_axi_slave.data_held = kept_data_held;
        fork begin #(delay); release dfr_axi_slave.data_held; dfr_axi_slave.data_held = 1'b0; end join_none
    endtask

    task automatic skew_clear_read_held(input real delay);
        kept_read_held = dfr_axi_slave.read_held;
        force dfr_axi_slave.read_held = kept_read_held;
        fork begin #(delay); release dfr_axi_slave.read_held; dfr_axi_slave.read_held = 1'b0; end join_none
    endtask

    task automatic skew_clear_core_up(input real delay);
        kept_core_up = dfr_axi_slave.core_up;
        force dfr_axi_slave.core_up = kept_core_up;
        fork begin #(delay); release dfr_axi_slave.core_up; dfr_axi_slave.core_up = 1'b0; end join_none
    endtask

    // Late resolution of the request registers. A request term that falls
    // inside the aperture leaves the toggle and busy with the value from
    // before the fall, while the address, data and direction take the one
    // after it, which is the partial request of a metastable edge_time.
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
        bit      late;

        edge_time = $realtime;
        late = enabled && moved_at > 0.0 && moved_at < edge_time && edge_time - moved_at <= aperture_ns * 1.0ns
               && issue_settled && !(issue_write | issue_read);
        #0.001;
        if (late) begin
            hazards++;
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

    // finish falling inside the aperture leaves the acknowledge toggle with
    // the value from before the fall and the read data with the one after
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
        bit      late;

        edge_time = $realtime;
        late = enabled && moved_at > 0.0 && moved_at < edge_time && edge_time - moved_at <= aperture_ns * 1.0ns
               && finish_settled && !finish;
        #0.001;
        if (late) begin
            hazards++;
            dfr_core_bridge.acknowledge_toggle = ~dfr_core_bridge.acknowledge_toggle;
        end
        finish_settled = finish;
        moved_at       = -1.0;
    end

endmodule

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
