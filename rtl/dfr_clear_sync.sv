// ============================================================================
// dfr_clear_sync.sv
// Synchronous clear from a reset pin, test-mode bypass
// ============================================================================

module dfr_clear_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic sync_clear_n
);

    logic clear_n;

    // Assertion and release both pass the synchronizer, so registers cleared
    // by this output change only at edges of their own clock.
    dfr_sync u_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (reset_n),
        .data_out (clear_n)
    );

    sg13g2_mux2_1 u_bypass (
        .A0 (clear_n),
        .A1 (reset_n),
        .S  (test_mode),
        .X  (sync_clear_n)
    );

endmodule
