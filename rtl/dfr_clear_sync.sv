// ============================================================================
// dfr_clear_sync.sv
// Synchronous clear from a reset synchronizer
// ============================================================================

module dfr_clear_sync (
    input  logic clk,
    input  logic held_reset_n,
    output logic sync_clear_n
);

    // The input is the reset synchronizer's output before its test-mode
    // bypass. The pin clears that synchronizer without a clock edge and it
    // releases two edges after the pin, so a pulse of any length, also one
    // between two edges, is low here at a clock edge. Assertion and release
    // both pass this synchronizer, so registers cleared by its output change
    // only at edges of their own clock, and they are cleared after every
    // reset that reached the registers of the asynchronous reset.
    dfr_sync u_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (held_reset_n),
        .data_out (sync_clear_n)
    );

endmodule
