// ============================================================================
// dfr_bist_lag.sv
// Late arrival of BIST fail bits at the TAP
// ============================================================================

`timescale 1ns/1ps

package dfr_bist_lag_pkg;

    // Fail bits delayed on their way to the TAP, bit L for link L
    logic [3:0] lagging = 4'b0000;

endpackage

// Bound into the top. The TAP's bist_fail input is forced to a copy of the
// relayed fail bits whose lagging bits arrive one tck period late. For a
// bit that changes with its done bit this is what a first synchronizer stage
// resolving one tck cycle late shows, and it needs no name inside the TAP.
module dfr_bist_lag (
    input logic [3:0] fail_relayed
);

    import dfr_bist_lag_pkg::*;

    localparam realtime TCK_PERIOD = 40.0ns;

    logic [3:0] fail_late = 4'b0000;

    always @(fail_relayed) begin
        fail_late <= #(TCK_PERIOD) fail_relayed;
    end

    // The force is made again at every change, because the simulator takes
    // the value of a forced expression only when the force runs.
    always @(fail_late or fail_relayed or lagging) begin
        force u_tap.bist_fail = (fail_late & lagging) | (fail_relayed & ~lagging);
    end

endmodule

bind dfr_top dfr_bist_lag u_bist_lag (.fail_relayed(bist_fail_chain[0]));
