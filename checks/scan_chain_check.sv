// ============================================================================
// scan_chain_check.sv
// Shifts a marked pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_chain_check #(
    parameter int CHAINS  = 4,
    parameter int FLUSH   = 1300,
    parameter int LIMIT   = 1300,
    parameter int PATTERN = 96,
    parameter real SETTLE = 5.0
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int          errors;
    int          chain_errors [CHAINS];
    int          length       [CHAINS];
    logic        expected     [CHAINS][PATTERN];
    logic [31:0] lfsr         [CHAINS];

    initial begin
        scan_in = '0;
        errors  = 0;
    end

    // Each chain gets its own pseudo-random pattern, so a chain that is
    // joined to another shows the wrong data at its output.
    function automatic logic [31:0] lfsr_next(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    task automatic run(output int failures);
        int cycle;
        int matched [CHAINS];

        // ---------------------------------------------------------------------
        // Patterns, then a flush with zeros
        // ---------------------------------------------------------------------
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain]         = 32'hACE1_0000 + 32'h0137 * (chain + 1);
            length[chain]       = 0;
            chain_errors[chain] = 0;
            matched[chain]      = 0;
            for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
                lfsr[chain] = lfsr_next(lfsr[chain]);
                expected[chain][bit_index] = lfsr[chain][0];
            end
        end

        repeat (FLUSH) begin
            @(negedge clk);
            scan_in = '0;
        end
        @(negedge clk);
        #(SETTLE);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (scan_out[chain] !== 1'b0) begin
                $display("ERROR chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], FLUSH);
                chain_errors[chain]++;
            end
        end

        // ---------------------------------------------------------------------
        // Marker, pattern, then zeros
        // ---------------------------------------------------------------------
        // scan_in is set before rising edge cycle + 1 and scan_out is read
        // after the falling edge that follows it, so a chain of L flip-flops
        // shows the marker at cycle L. The read waits SETTLE ns past that
        // edge, because a lockup latch that ends a chain opens on it.
        for (cycle = 0; cycle < LIMIT + PATTERN + 1; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle == 0) begin
                    scan_in[chain] = 1'b1;
                end else if (cycle <= PATTERN) begin
                    scan_in[chain] = expected[chain][cycle - 1];
                end else begin
                    scan_in[chain] = 1'b0;
                end
            end
            @(negedge clk);
            #(SETTLE);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($isunknown(scan_out[chain])) begin
                    if (chain_errors[chain] < 3) begin
                        $display("ERROR chain %0d: scan_out unknown at shift %0d", chain, cycle + 1);
                    end
                    chain_errors[chain]++;
                end else if (length[chain] == 0) begin
                    if (scan_out[chain] === 1'b1) begin
                        length[chain] = cycle + 1;
                    end
                end else if (matched[chain] < PATTERN) begin
                    if (scan_out[chain] !== expected[chain][matched[chain]]) begin
                        if (chain_errors[chain] < 3) begin
                            $display("ERROR chain %0d: pattern bit %0d is %b, expected %b", chain,
                                     matched[chain], scan_out[chain], expected[chain][matched[chain]]);
                        end
                        chain_errors[chain]++;
                    end
                    matched[chain]++;
                end
            end
        end

        // ---------------------------------------------------------------------
        // Result
        // ---------------------------------------------------------------------
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $display("ERROR chain %0d: marker not seen within %0d shifts", chain, LIMIT);
                chain_errors[chain]++;
            end else if (matched[chain] < PATTERN) begin
                $display("ERROR chain %0d: only %0d of %0d pattern bits seen", chain, matched[chain], PATTERN);
                chain_errors[chain]++;
            end
            $display("chain %0d length %0d errors %0d", chain, length[chain], chain_errors[chain]);
            errors += chain_errors[chain];
        end
        failures = errors;
    endtask

endmodule
