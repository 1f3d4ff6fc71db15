diff -ru a/tb/dfr_link_tb.sv b/tb/dfr_link_tb.sv
--- a/tb/dfr_link_tb.sv
+++ b/tb/dfr_link_tb.sv
@@ -28,6 +28,9 @@
     localparam logic [3:0] REG_FRAMES          = 4'd10;
     localparam logic [3:0] REG_COUNTER_CLEAR   = 4'd11;
 
+    localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0060;
+    localparam logic [31:0] CONFIG_LIMIT   = 32'h0000_00E0;
+
     localparam int VECTOR_WORDS  = 4096;
     localparam int VECTOR_FRAMES = 1024;
 
@@ -108,7 +111,10 @@
 
     dfr_link_tx       tx;
     dfr_frame_checker frame_check;
+    string            run_name;
     string            test_name;
+    string            tests [$];
+    int               watchdog_start;
     bit               transmitting;
     bit               use_vectors;
     int               tx_start_cycle;
@@ -123,6 +129,7 @@
     bit               frames_forbidden;
     bit               event_each_codeword;
     int               codeword_transfer [int];
+    int               codeword_flag [int];
     int               event_codeword;
     bit               hold_pending;
     logic [193:0]     held_frame;
@@ -183,7 +190,7 @@
 
     always @(posedge clk) begin
         cycle <= cycle + 1;
-        if (cycle == WATCHDOG_CYCLES) begin
+        if (cycle - watchdog_start == WATCHDOG_CYCLES) begin
             fail("watchdog expired");
             finish_bench();
         end
@@ -233,6 +240,7 @@
         end
         if (frame_check.last_index < 0) return;
         record = tx.frames[frame_check.last_index];
+        if (record.codeword[0] == record.codeword[2]) codeword_flag[record.codeword[0]] = frame_error;
         if (record.latency_codeword < 0) return;
         codeword_transfer[record.latency_codeword] = cycle;
         if (!measure_latency) return;
@@ -276,6 +284,43 @@
     endfunction
 
     // ========================================================================
+    // Correction limit as the decoder takes it
+    // ========================================================================
+
+    // Each LINK_CONFIG write counts from the edge that samples its cfg_ack,
+    // and a reset clears the bit at once.
+    int          request_edge;
+    bit          request_write;
+    logic [3:0]  request_index;
+    logic [31:0] request_data;
+    int          ack_edge;
+    int          ack_latency;
+    bit          limit_now;
+
+    function automatic void limit_taken(int edge_index, bit value);
+        limit_now = value;
+        if (tx == null) return;
+        if (tx.step_count == 0) tx.correction_limit = value;
+        else tx.limit_written(edge_index - tx_start_cycle - 1, value);
+    endfunction
+
+    always @(posedge clk) begin
+        if (cfg_ack === 1'b1 && rst_n === 1'b1) begin
+            ack_edge    = cycle;
+            ack_latency = cycle - request_edge;
+            if (request_write && request_index == REG_LINK_CONFIG) limit_taken(cycle, request_data[7]);
+        end
+        if (cfg_valid === 1'b1) begin
+            request_edge  = cycle;
+            request_write = cfg_write;
+            request_index = cfg_addr;
+            request_data  = cfg_wdata;
+        end
+    end
+
+    always @(negedge rst_n) limit_taken(cycle, 1'b0);
+
+    // ========================================================================
     // Register bus
     // ========================================================================
 
@@ -350,6 +395,7 @@
         tx = new(LINK, seed ^ seed_offset);
         tx.errors_per_codeword = errors;
         tx.lead_blocks         = 260;
+        tx.correction_limit    = limit_now;
         frame_check = new(tx, "link");
     endtask
 
@@ -393,15 +439,19 @@
     endtask
 
     function automatic int codewords_from(int first, output int corrected, output int uncorrectable);
+        return codewords_between(first, 1 << 30, corrected, uncorrectable);
+    endfunction
+
+    function automatic int codewords_between(int first, int last, output int corrected, output int uncorrectable);
         int count;
         count = 0;
         corrected = 0;
         uncorrectable = 0;
         foreach (tx.codeword_corrections[id]) begin
-            if (id < first) continue;
+            if (id < first || id > last) continue;
             count++;
-            if (tx.codeword_corrections[id] < 0) uncorrectable++;
-            else corrected += tx.codeword_corrections[id];
+            if (tx.corrections_of(id) < 0) uncorrectable++;
+            else corrected += tx.corrections_of(id);
         end
         return count;
     endfunction
@@ -1033,7 +1083,7 @@
             expect_equal($sformatf("register %0d after reset", i), values[i], data);
         end
         reg_write(REG_LINK_CONFIG, 32'hFFFF_FFFF);
-        reg_expect(REG_LINK_CONFIG, 32'h0000_007F);
+        reg_expect(REG_LINK_CONFIG, 32'h0000_00FF);
         reg_write(REG_LINK_CONFIG, 32'h0000_0060);
         reg_expect(REG_LINK_CONFIG, 32'h0000_0060);
 
@@ -1222,6 +1272,428 @@
     endtask
 
     // ========================================================================
+    // Correction limit runs
+    // ========================================================================
+
+    // Counts of a span of codewords from the errors put into each. Seven or
+    // fewer are corrected and a false codeword is taken with eight; beyond
+    // eight the bench's decoder gives the verdict. A limit of -1 follows the
+    // writes as the decoder takes them.
+    function automatic int expected_counts(int first, int last, int limit_given,
+                                           output int corrected, output int uncorrectable);
+        int count;
+        int errors;
+        int limit;
+        count = 0;
+        corrected = 0;
+        uncorrectable = 0;
+        for (int id = first; id <= last; id++) begin
+            if (!tx.codeword_injected.exists(id)) continue;
+            count++;
+            errors = tx.codeword_injected[id];
+            limit  = limit_given < 0 ? tx.limit_of(id) : limit_given;
+            if (errors == -1 || errors == 8) begin
+                if (limit) uncorrectable++;
+                else corrected += 8;
+            end else if (errors == -2) begin
+                uncorrectable++;
+            end else if (errors <= 7) begin
+                corrected += errors;
+            end else if (tx.corrections_of(id) < 0) begin
+                uncorrectable++;
+            end else begin
+                corrected += tx.corrections_of(id);
+            end
+        end
+        return count;
+    endfunction
+
+    // decode counters against both the error counts and the bench's decoder
+    task automatic expect_decode_counts(string where, int first, int last, int limit);
+        logic [31:0] values [16];
+        int count;
+        int corrected;
+        int uncorrectable;
+        int model_corrected;
+        int model_uncorrectable;
+        read_counters(values);
+        count = expected_counts(first, last, limit, corrected, uncorrectable);
+        void'(codewords_between(first, last, model_corrected, model_uncorrectable));
+        expect_equal({"CODEWORDS ", where}, values[REG_CODEWORDS], count);
+        expect_equal({"CORRECTED ", where}, values[REG_CORRECTED], corrected);
+        expect_equal({"UNCORRECTABLE ", where}, values[REG_UNCORRECTABLE], uncorrectable);
+        expect_equal({"bench decoder's CORRECTED ", where}, model_corrected, corrected);
+        expect_equal({"bench decoder's UNCORRECTABLE ", where}, model_uncorrectable, uncorrectable);
+    endtask
+
+    // errors of a codeword and how often they occurred in a span
+    function automatic int codewords_with(int first, int last, int errors);
+        int count;
+        count = 0;
+        for (int id = first; id <= last; id++) begin
+            if (tx.codeword_injected.exists(id) && tx.codeword_injected[id] == errors) count++;
+        end
+        return count;
+    endfunction
+
+    // frames wholly inside each codeword of a span carry the expected flag
+    task automatic expect_codeword_flags(string where, int first, int last, bit limit);
+        int checked;
+        int errors;
+        bit expected;
+        checked = 0;
+        for (int id = first; id <= last; id++) begin
+            if (!codeword_flag.exists(id) || !tx.codeword_injected.exists(id)) continue;
+            errors = tx.codeword_injected[id];
+            if (errors > 8 && tx.corrections_of(id) >= 0) continue;
+            expected = errors > 8 || errors == -2 || (limit && (errors == 8 || errors == -1));
+            checked++;
+            if (codeword_flag[id] != expected) begin
+                fail($sformatf("%s: codeword %0d with %0d errors has frame_error %0d", where, id, errors, codeword_flag[id]));
+            end
+        end
+        if (checked < 40) fail($sformatf("%s: only %0d codewords had their frames checked", where, checked));
+    endtask
+
+    // pause at the next padded codeword and let the decoder drain
+    task automatic drain();
+        tx.pause();
+        wait_paused();
+        cycles(200);
+        expect_nothing_missing();
+    endtask
+
+    // 7, 8, 9 and more errors, and false codewords, with the limit at 0 then 1
+    task automatic run_limit_errors();
+        int pattern [10] = '{7, 8, 9, 0, 8, -1, 12, 7, 16, 8};
+        int first;
+        int last;
+
+        start_link(64'hC00C, 0);
+        foreach (pattern[i]) tx.error_sequence.push_back(pattern[i]);
+        transmitting = 1;
+        wait_synced();
+
+        for (int limit = 0; limit < 2; limit++) begin
+            if (limit == 0) begin
+                first = tx.frames[frame_check.next - 1].codeword[0];
+            end else begin
+                reg_write(REG_LINK_CONFIG, CONFIG_LIMIT);
+                reg_expect(REG_LINK_CONFIG, CONFIG_LIMIT);
+                reg_write(REG_COUNTER_CLEAR, 32'h0000_0007);
+                first = tx.codeword_now();
+                tx.resume();
+            end
+            wait_period(tx.period_now() + 1);
+            drain();
+            last = tx.codeword_now() - 1;
+            expect_decode_counts($sformatf("with the limit at %0d", limit), first, last, limit);
+            expect_codeword_flags($sformatf("limit %0d", limit), first, last, limit);
+            if (codewords_with(first, last, 8) < 8 || codewords_with(first, last, -1) < 4) begin
+                fail($sformatf("too few eight-error or false codewords with the limit at %0d", limit));
+            end
+            $display("limit_errors: limit %0d, codewords %0d to %0d, %0d frames with frame_error",
+                     limit, first, last, frame_check.errors_seen);
+        end
+        expect_equal("link faults", faults_after_sync, 0);
+    endtask
+
+    // eight-error and two-error codewords back to back with the limit set
+    task automatic run_limit_pairs();
+        int pattern [8] = '{8, 2, 2, 8, 8, 2, 0, 8};
+        int first;
+        int last;
+
+        reg_write(REG_LINK_CONFIG, CONFIG_LIMIT);
+        start_link(64'hD00D, 0);
+        foreach (pattern[i]) tx.error_sequence.push_back(pattern[i]);
+        transmitting = 1;
+        wait_synced();
+        first = tx.frames[frame_check.next - 1].codeword[0];
+        wait_period(tx.period_now() + 2);
+        drain();
+        last = tx.codeword_now() - 1;
+        expect_decode_counts("for pairs", first, last, 1);
+        expect_codeword_flags("pairs", first, last, 1);
+        expect_equal("link faults", faults_after_sync, 0);
+        $display("limit_pairs: codewords %0d to %0d, %0d eight-error and %0d two-error",
+                 first, last, codewords_with(first, last, 8), codewords_with(first, last, 2));
+    endtask
+
+    // Locators of degree 8 that fail anyway: nine errors and more, and seven
+    // with a syndrome of an eighth beyond the shortened length
+    task automatic run_limit_degree8();
+        int pattern [6] = '{9, 0, 10, 11, 0, 13};
+        int first;
+        int last;
+        int degree8;
+
+        start_link(64'hE00E, 0);
+        foreach (pattern[i]) tx.error_sequence.push_back(pattern[i]);
+        transmitting = 1;
+        wait_synced();
+
+        for (int limit = 0; limit < 2; limit++) begin
+            if (limit == 0) begin
+                first = tx.frames[frame_check.next - 1].codeword[0];
+            end else begin
+                reg_write(REG_LINK_CONFIG, CONFIG_LIMIT);
+                reg_write(REG_COUNTER_CLEAR, 32'h0000_0007);
+                first = tx.codeword_now();
+                tx.resume();
+            end
+            for (int k = 0; k < 12; k++) tx.queue_shortened_error(7, k);
+            wait_period(tx.period_now() + 1);
+            drain();
+            last = tx.codeword_now() - 1;
+            degree8 = 0;
+            for (int id = first; id <= last; id++) begin
+                if (tx.codeword_corrections.exists(id) && tx.corrections_of(id) < 0 && tx.codeword_degree[id] == 8) degree8++;
+            end
+            if (degree8 < 20) fail($sformatf("only %0d uncorrectable codewords with a degree-8 locator", degree8));
+            expect_decode_counts($sformatf("with degree-8 failures and the limit at %0d", limit), first, last, limit);
+            expect_codeword_flags($sformatf("degree 8, limit %0d", limit), first, last, limit);
+            $display("limit_degree8: limit %0d, %0d uncorrectable codewords with a degree-8 locator", limit, degree8);
+        end
+    endtask
+
+    // Writes in mid-traffic, timed from a codeword's reference edge e to
+    // the cfg_ack edge a: a - e = 25 takes the new value, 27 the old one
+    task automatic run_limit_boundary();
+        bit value [4]    = '{1, 0, 1, 0};
+        int distance [4] = '{25, 27, 27, 25};
+        logic [31:0] data;
+        int first;
+        int target;
+        int reference;
+        int due;
+        bit previous;
+        bit expected;
+
+        start_link(64'hF00F, 8);
+        transmitting = 1;
+        wait_synced();
+        first = tx.frames[frame_check.next - 1].codeword[0];
+        reg_read(REG_LINK_CONFIG, data);
+        expect_range("cfg_ack latency", ack_latency, 1, 3);
+
+        previous = 0;
+        foreach (value[i]) begin
+            cycles(150);
+            target = tx.codeword_now() + 1;
+            while (tx.latency_reference(target) < 0) @(negedge clk);
+            cycles(4);
+            reference = tx_start_cycle + tx.latency_reference(target) + 1;
+            due = reference + distance[i] - ack_latency;
+            if (cycle > due) fail("LINK_CONFIG write came too late for its codeword");
+            while (cycle < due) @(negedge clk);
+            reg_write(REG_LINK_CONFIG, value[i] ? CONFIG_LIMIT : CONFIG_DEFAULT);
+            expect_equal("cfg_ack edge less the reference edge", ack_edge - reference, distance[i]);
+
+            // the target codeword and its neighbours
+            expected = distance[i] == 25 ? value[i] : previous;
+            while (!codeword_flag.exists(target + 1) && cycle - due < 400) @(negedge clk);
+            if (!codeword_flag.exists(target - 1) || !codeword_flag.exists(target) || !codeword_flag.exists(target + 1)) begin
+                fail($sformatf("write %0d: frames of codewords %0d to %0d missing", i, target - 1, target + 1));
+            end else begin
+                expect_equal($sformatf("write %0d: frame_error of the codeword before", i), codeword_flag[target - 1], previous);
+                expect_equal($sformatf("write %0d: frame_error at a - e = %0d", i, distance[i]), codeword_flag[target], expected);
+                expect_equal($sformatf("write %0d: frame_error of the codeword after", i), codeword_flag[target + 1], value[i]);
+            end
+            previous = value[i];
+        end
+
+        drain();
+        expect_decode_counts("after the writes", first, tx.codeword_now() - 1, -1);
+        expect_equal("link faults", faults_after_sync, 0);
+    endtask
+
+    // bit 7 beside bits 6:0, and bits 31:8
+    task automatic run_limit_registers();
+        logic [31:0] written [8] = '{32'h0000_0080, 32'hFFFF_FFFF, 32'hFFFF_FF7F, 32'h0000_00A5,
+                                     32'h0000_015A, 32'h8000_0000, 32'hFFFF_FF00, CONFIG_LIMIT};
+        logic [31:0] data;
+
+        reg_expect(REG_LINK_CONFIG, CONFIG_DEFAULT);
+        foreach (written[i]) begin
+            reg_write(REG_LINK_CONFIG, written[i]);
+            reg_read(REG_LINK_CONFIG, data);
+            expect_equal($sformatf("LINK_CONFIG after writing 0x%h", written[i]), data, written[i] & 32'hFF);
+        end
+
+        // other indexes leave it alone
+        for (int i = 0; i < 16; i++) begin
+            if (i == REG_LINK_CONFIG || i == REG_COUNTER_CLEAR) continue;
+            reg_write(4'(i), 32'h0000_0000);
+        end
+        reg_expect(REG_LINK_CONFIG, CONFIG_LIMIT);
+        reg_write(REG_LINK_CONFIG, 32'h0000_007F);
+        for (int i = 0; i < 16; i++) begin
+            if (i == REG_LINK_CONFIG || i == REG_COUNTER_CLEAR) continue;
+            reg_write(4'(i), 32'hFFFF_FFFF);
+        end
+        reg_expect(REG_LINK_CONFIG, 32'h0000_007F);
+
+        // an age limit below the skew holds off pairing with bit 7 set
+        reg_write(REG_LINK_CONFIG, 32'h0000_008A);
+        start_link(64'h1A1A, 8);
+        tx.lane_delay_blocks[0] = 30;
+        transmitting = 1;
+        cycles(4000);
+        if (frame_check.received != 0) fail($sformatf("%0d frames with the AM age limit below the lane skew", frame_check.received));
+        reg_write(REG_LINK_CONFIG, CONFIG_LIMIT);
+        wait_synced(3500);
+        wait_period(tx.frames[frame_check.next - 1].period + 1);
+        expect_nothing_missing();
+        if (frame_check.errors_seen == 0) fail("no frame_error with the limit set and eight errors a codeword");
+    endtask
+
+    // reset of the partition alone, then an access in the first cycle after it
+    task automatic partition_reset();
+        @(negedge clk);
+        rst_n = 1'b0;
+        frame_check.resync();
+        frames_forbidden = 1;
+        cycles(10);
+        frames_forbidden = 0;
+        @(negedge clk);
+        rst_n = 1'b1;
+        while (rst_done !== 1'b1) @(negedge clk);
+    endtask
+
+    task automatic wait_resumed(int jumps_before);
+        while (frame_check.jumps == jumps_before && cycle - watchdog_start < WATCHDOG_CYCLES) @(negedge clk);
+        faults_after_sync = 0;
+    endtask
+
+    task automatic run_limit_reset();
+        logic [31:0] data;
+        int first;
+        int jumps;
+
+        reg_write(REG_LINK_CONFIG, CONFIG_LIMIT);
+        start_link(64'h2B2B, 8);
+        transmitting = 1;
+        wait_synced();
+        wait_period(tx.frames[frame_check.next - 1].period + 1);
+        if (frame_check.errors_seen == 0) fail("no frame_error before the reset");
+        cycles(41);
+
+        // read at once: bit 7 cleared, so eight errors are corrected again
+        jumps = frame_check.jumps;
+        partition_reset();
+        reg_read(REG_LINK_CONFIG, data);
+        expect_equal("LINK_CONFIG in the first cycle after reset", data, CONFIG_DEFAULT);
+        wait_resumed(jumps);
+        first = tx.frames[frame_check.last_index].codeword[0];
+        wait_period(tx.period_now() + 1);
+        expect_nothing_missing();
+        reg_read(REG_UNCORRECTABLE, data);
+        expect_equal("UNCORRECTABLE after the reset", data, 0);
+        reg_read(REG_CORRECTED, data);
+        if (data == 0 || data % 8 != 0) fail($sformatf("CORRECTED %0d after the reset, expected eight a codeword", data));
+        expect_codeword_flags("after the reset", first, tx.codeword_now(), 0);
+
+        // write at once: the limit applies from the first frames
+        jumps = frame_check.jumps;
+        partition_reset();
+        reg_write(REG_LINK_CONFIG, CONFIG_LIMIT);
+        reg_expect(REG_LINK_CONFIG, CONFIG_LIMIT);
+        wait_resumed(jumps);
+        first = tx.frames[frame_check.last_index].codeword[0];
+        wait_period(tx.period_now() + 1);
+        drain();
+        expect_decode_counts("after a write in the first cycle", first, tx.codeword_now() - 1, 1);
+        expect_equal("link faults after the realignment", faults_after_sync, 0);
+    endtask
+
+    // BIST keeps bit 7, and a write while it runs is kept too
+    task automatic run_limit_bist();
+        logic [31:0] data;
+        int waited;
+        int first;
+        int jumps;
+
+        reg_write(REG_LINK_CONFIG, 32'h0000_00E5);
+        start_link(64'h3C3C, 8);
+        transmitting = 1;
+        wait_synced();
+        wait_period(tx.frames[frame_check.next - 1].period + 1);
+
+        jumps = frame_check.jumps;
+        @(negedge clk);
+        bist_run = 1'b1;
+        cycles(4);
+        frame_check.resync();
+        frames_forbidden = 1;
+        reg_expect(REG_LINK_CONFIG, 32'h0000_00E5);
+        waited = 0;
+        while (bist_done !== 1'b1 && waited < 4000) begin
+            @(negedge clk);
+            waited++;
+        end
+        if (bist_done !== 1'b1 || bist_fail !== 1'b0) fail("BIST did not pass");
+        bist_run = 1'b0;
+        cycles(4);
+        frames_forbidden = 0;
+        reg_expect(REG_LINK_CONFIG, 32'h0000_00E5);
+        wait_resumed(jumps);
+        first = tx.frames[frame_check.last_index].codeword[0];
+        wait_period(tx.period_now() + 1);
+        expect_nothing_missing();
+        expect_codeword_flags("after BIST", first, tx.codeword_now(), 1);
+
+        // cleared while an early-ended BIST runs
+        jumps = frame_check.jumps;
+        @(negedge clk);
+        bist_run = 1'b1;
+        cycles(4);
+        frame_check.resync();
+        frames_forbidden = 1;
+        reg_write(REG_LINK_CONFIG, 32'h0000_0065);
+        cycles(300);
+        bist_run = 1'b0;
+        cycles(4);
+        frames_forbidden = 0;
+        reg_expect(REG_LINK_CONFIG, 32'h0000_0065);
+        wait_resumed(jumps);
+        first = tx.frames[frame_check.last_index].codeword[0];
+        wait_period(tx.period_now() + 1);
+        expect_nothing_missing();
+        expect_codeword_flags("after a write during BIST", first, tx.codeword_now(), 0);
+    endtask
+
+    // back to the state after power-up between the runs of one simulation
+    task automatic restart_bench();
+        transmitting = 0;
+        use_vectors  = 0;
+        @(negedge clk);
+        rst_n        = 1'b0;
+        frame_ready  = 1'b1;
+        bist_run     = 1'b0;
+        test_mode    = 1'b0;
+        tx           = null;
+        frame_check  = null;
+        vector_step  = 0;
+        vector_next  = 0;
+        vector_synced = 0;
+        hold_pending = 0;
+        max_latency  = 0;
+        latency_frames = 0;
+        measure_latency  = 0;
+        frames_forbidden = 0;
+        event_each_codeword = 0;
+        event_codeword = -1;
+        link_faults  = 0;
+        faults_after_sync = 0;
+        transfers    = 0;
+        codeword_transfer.delete();
+        codeword_flag.delete();
+        cycles(5);
+        release_reset();
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -1258,31 +1730,60 @@
         transfers    = 0;
         tx           = null;
         frame_check      = null;
-        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+        limit_now    = 0;
+        request_edge = 0;
+        ack_edge     = 0;
+        watchdog_start = 0;
+        if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
         seed_offset = 0;
         void'($value$plusargs("seed=%d", seed_offset));
 
+        // runs named with commas follow each other, a reset apart
+        begin
+            int start;
+            start = 0;
+            for (int i = 0; i <= run_name.len(); i++) begin
+                if (i == run_name.len() || run_name[i] == ",") begin
+                    tests.push_back(run_name.substr(start, i - 1));
+                    start = i + 1;
+                end
+            end
+        end
+        test_name = tests[0];
+
         cycles(5);
         if (rst_done !== 1'b0) fail("rst_done high while rst_n is low");
         release_reset();
 
-        case (test_name)
-            "workload":      run_workload();
-            "lane_skew":     run_lane_skew();
-            "uncorrectable": run_uncorrectable();
-            "lock_loss":     run_lock_loss();
-            "marker_period": run_marker_period();
-            "header_error":  run_header_error();
-            "pad_idle":      run_pad_idle();
-            "reset":         run_reset();
-            "bist":          run_bist();
-            "registers":     run_registers();
-            "backpressure":  run_backpressure();
-            "model_vectors": run_model_vectors();
-            default:         fail($sformatf("unknown test %s", test_name));
-        endcase
+        foreach (tests[t]) begin
+            test_name = tests[t];
+            if (t > 0) restart_bench();
+            watchdog_start = cycle;
+            case (test_name)
+                "workload":      run_workload();
+                "lane_skew":     run_lane_skew();
+                "uncorrectable": run_uncorrectable();
+                "lock_loss":     run_lock_loss();
+                "marker_period": run_marker_period();
+                "header_error":  run_header_error();
+                "pad_idle":      run_pad_idle();
+                "reset":         run_reset();
+                "bist":          run_bist();
+                "registers":     run_registers();
+                "backpressure":  run_backpressure();
+                "model_vectors": run_model_vectors();
+                "limit_errors":    run_limit_errors();
+                "limit_pairs":     run_limit_pairs();
+                "limit_degree8":   run_limit_degree8();
+                "limit_boundary":  run_limit_boundary();
+                "limit_registers": run_limit_registers();
+                "limit_reset":     run_limit_reset();
+                "limit_bist":      run_limit_bist();
+                default:         fail($sformatf("unknown test %s", test_name));
+            endcase
 
-        if (frame_check != null && frame_check.failures != 0) fail($sformatf("%0d frame mismatches", frame_check.failures));
+            if (frame_check != null && frame_check.failures != 0) fail($sformatf("%0d frame mismatches", frame_check.failures));
+        end
         finish_bench();
     end
 
diff -ru a/tb/dfr_top_tb.sv b/tb/dfr_top_tb.sv
--- a/tb/dfr_top_tb.sv
+++ b/tb/dfr_top_tb.sv
@@ -1358,6 +1358,95 @@
     endtask
 
     // ========================================================================
+    // Run: correction limit with blanking
+    // ========================================================================
+
+    localparam logic [31:0] CONFIG_LIMIT = CONFIG_RESET | 32'h0000_0080;
+
+    // Three eight-error codewords on every link. A link in the mask has
+    // LINK_CONFIG bit 7 set, so they are uncorrectable there and corrected
+    // on the others.
+    task automatic limit_phase(input logic [3:0] limited, input string where);
+        logic [31:0] corrected_before [4];
+        logic [31:0] uncorrectable_before [4];
+        logic [31:0] corrected_after [4];
+        logic [31:0] uncorrectable_after [4];
+        int          blanked_start;
+        int          passed_start;
+
+        for (int link = 0; link < 4; link++) begin
+            expect_register(link_address(link, LINK_CONFIG), limited[link] ? CONFIG_LIMIT : CONFIG_RESET);
+            tx[link].correction_limit = limited[link];
+        end
+        read_link_counters(LINK_CORRECTED, corrected_before);
+        read_link_counters(LINK_UNCORRECTABLE, uncorrectable_before);
+        blanked_start = blanked_links;
+        passed_start  = errored_links_passed;
+        for (int link = 0; link < 4; link++) begin
+            repeat (3) tx[link].queue_codeword_errors(8);
+        end
+        wait_cycles(450);
+
+        read_link_counters(LINK_CORRECTED, corrected_after);
+        read_link_counters(LINK_UNCORRECTABLE, uncorrectable_after);
+        for (int link = 0; link < 4; link++) begin
+            int corrected;
+            int uncorrectable;
+            corrected     = int'(corrected_after[link] - corrected_before[link]);
+            uncorrectable = int'(uncorrectable_after[link] - uncorrectable_before[link]);
+            if (corrected != (limited[link] ? 0 : 24) || uncorrectable != (limited[link] ? 3 : 0)) begin
+                fail($sformatf("%s: link %0d corrected %0d symbols and flagged %0d codewords (bit 7 %0d)",
+                               where, link, corrected, uncorrectable, limited[link]));
+            end
+        end
+        if (limited == NO_LINKS && (blanked_links != blanked_start || errored_links_passed != passed_start)) begin
+            fail($sformatf("%s: frames with frame_error while bit 7 is 0", where));
+        end
+        if (limited != NO_LINKS && blanking && (blanked_links == blanked_start || errored_links_passed != passed_start)) begin
+            fail($sformatf("%s: frames of eight-error codewords not blanked", where));
+        end
+        if (limited != NO_LINKS && !blanking && (errored_links_passed == passed_start || blanked_links != blanked_start)) begin
+            fail($sformatf("%s: frames of eight-error codewords not passed as received", where));
+        end
+    endtask
+
+    task automatic run_limit_blanking();
+        if (releases == 0) begin
+            create_links(5, 0);
+            link_delay = '{0, 5, 9, 2};
+            power_on();
+            wait_links_up(4'hF, 4000);
+            align(1500);
+        end
+        for (int link = 0; link < 4; link++) begin
+            tx[link].uncorrectable_every = 0;
+            tx[link].errors_per_codeword = 0;
+        end
+        change_blanking(1'b1);
+        wait_cycles(300);
+
+        // bit 7 at 0: corrected, blanking or not
+        limit_phase(NO_LINKS, "bit 7 at 0");
+
+        // bit 7 of one link at a time
+        for (int link = 0; link < 4; link++) begin
+            write_register(link_address(link, LINK_CONFIG), CONFIG_LIMIT);
+            wait_cycles(40);
+            limit_phase(4'(1 << link), $sformatf("bit 7 of link %0d", link));
+            write_register(link_address(link, LINK_CONFIG), CONFIG_RESET);
+            wait_cycles(40);
+        end
+
+        // without blanking the received channels leave
+        write_register(link_address(2, LINK_CONFIG), CONFIG_LIMIT);
+        change_blanking(1'b0);
+        wait_cycles(40);
+        limit_phase(4'b0100, "bit 7 of link 2 without blanking");
+        check_nothing_lost(400);
+        expect_register(ADDR_ALIGN_LOSSES, 32'd0);
+    endtask
+
+    // ========================================================================
     // Run: events
     // ========================================================================
 
@@ -3856,25 +3945,53 @@
         end
     endfunction
 
-    initial begin
-        void'($value$plusargs("test=%s", test_name));
-        case (test_name)
-            "workload":    watchdog_cycles = 9000;
-            "link_skew":   watchdog_cycles = 9000;
-            "lock_loss":   watchdog_cycles = 50000;
-            "blanking":    watchdog_cycles = 9000;
-            "events":      watchdog_cycles = 16000;
-            "core_reset":  watchdog_cycles = 12000;
-            "axi_reset":   watchdog_cycles = 8000;
-            "tap":         watchdog_cycles = 40000;
-            "bist":        watchdog_cycles = 20000;
-            "bist_fault":  watchdog_cycles = 12000;
-            "axi_collide": watchdog_cycles = 10000;
-            "link_disable":       watchdog_cycles = 40000;
-            "link_disable_edges": watchdog_cycles = 30000;
-            default:       watchdog_cycles = 1000;
+    string run_name = "workload";
+    string tests [$];
+
+    function automatic longint watchdog_of(string name);
+        case (name)
+            "workload":    return 9000;
+            "link_skew":   return 9000;
+            "lock_loss":   return 50000;
+            "blanking":    return 9000;
+            "events":      return 16000;
+            "core_reset":  return 12000;
+            "axi_reset":   return 8000;
+            "tap":         return 40000;
+            "bist":        return 20000;
+            "bist_fault":  return 12000;
+            "axi_collide": return 10000;
+            "link_disable":       return 40000;
+            "link_disable_edges": return 30000;
+            "limit_blanking":     return 14000;
+            default:       return 1000;
         endcase
+    endfunction
 
+    // Runs named with commas follow each other in one simulation. A later
+    // run takes the links as the earlier one leaves them.
+    initial begin
+        int start;
+        void'($value$plusargs("test=%s", run_name));
+        start = 0;
+        for (int i = 0; i <= run_name.len(); i++) begin
+            if (i == run_name.len() || run_name[i] == ",") begin
+                tests.push_back(run_name.substr(start, i - 1));
+                start = i + 1;
+            end
+        end
+        watchdog_cycles = 0;
+        foreach (tests[t]) watchdog_cycles += watchdog_of(tests[t]);
+
+        foreach (tests[t]) begin
+            test_name = tests[t];
+            run_test();
+        end
+        test_name = run_name;
+        finish_run();
+    end
+
+    task automatic run_test();
         case (test_name)
             "workload":    run_workload();
             "link_skew":   run_link_skew();
@@ -3891,10 +4008,10 @@
             "axi_collide": run_axi_collide();
             "link_disable":       run_link_disable();
             "link_disable_edges": run_link_disable_edges();
+            "limit_blanking":     run_limit_blanking();
             default:       fail($sformatf("unknown run +test=%s", test_name));
         endcase
-        finish_run();
-    end
+    endtask
 
     // Watchdog and early stop
     always @(posedge clk) begin
diff -ru a/tb/dfr_tx_pkg.sv b/tb/dfr_tx_pkg.sv
--- a/tb/dfr_tx_pkg.sv
+++ b/tb/dfr_tx_pkg.sv
@@ -39,6 +39,7 @@
         static int         log_table [256];
         static logic [7:0] generator [17];
         static bit         ready = 0;
+        static int         last_degree;
 
         static function void init();
             int x;
@@ -109,8 +110,9 @@
         endfunction
 
         // Berlekamp-Massey, Chien search, Forney. Returns 1 when the word
-        // is uncorrectable and then leaves the symbols unchanged.
-        static function bit decode(ref logic [7:0] symbols [248], output int corrected);
+        // is uncorrectable and then leaves the symbols unchanged. With limit
+        // set, a locator of degree 8 is uncorrectable too.
+        static function bit decode(ref logic [7:0] symbols [248], output int corrected, input bit limit = 0);
             logic [7:0] syndrome [16];
             logic [7:0] lambda [17];
             logic [7:0] previous [17];
@@ -130,7 +132,8 @@
             int         shift;
             bit         clean;
 
-            corrected = 0;
+            corrected   = 0;
+            last_degree = 0;
             syndromes(symbols, syndrome);
             clean = 1;
             foreach (syndrome[i]) if (syndrome[i] != 0) clean = 0;
@@ -169,10 +172,12 @@
                     end
                 end
             end
+            last_degree = degree;
             if (degree > 8) return 1;
             for (int j = degree + 1; j < 17; j++) begin
                 if (lambda[j] != 0) return 1;
             end
+            if (limit && degree == 8) return 1;
 
             // evaluator
             for (int i = 0; i < 16; i++) begin
@@ -239,6 +244,9 @@
         int           latency_codeword;
         int           position [3];
         bit           unreliable;
+        // each block decoded without and with the correction limit
+        logic [63:0]  block_option [3][2];
+        bit           fail_option [3][2];
     endclass
 
     // ========================================================================
@@ -268,11 +276,22 @@
         int uncorrectable_errors;
         int codeword_errors [$];
         int shortened_errors [$];
+        // error counts taken in turn by codeword number, -1 for a false codeword
+        int error_sequence [$];
+
+        // Correction limit at the start, and the register writes after it:
+        // the step of the cfg_ack edge and the value written
+        bit correction_limit;
+        int limit_step [$];
+        bit limit_value [$];
 
         // scoreboard
         dfr_frame_record frames [$];
         int              codeword_ready_step [int];
         int              codeword_corrections [int];
+        int              codeword_corrections_limited [int];
+        int              codeword_degree [int];
+        int              codeword_injected [int];
         int              codewords_sent;
         int              uncorrectable_sent;
         int              symbols_corrected;
@@ -329,8 +348,9 @@
         protected dfr_frame_record building;
         protected int              building_blocks;
         protected int              frame_index;
-        protected logic [63:0]     decoded_blocks [4][29];
-        protected bit              decoded_fail [4];
+        protected logic [63:0]     decoded_blocks [4][2][29];
+        protected bit              decoded_fail [4][2];
+        protected int              injected;
 
         // one-shot requests per lane
         protected int lock_loss_left [2];
@@ -350,6 +370,7 @@
             errors_per_codeword  = 0;
             uncorrectable_every  = 0;
             uncorrectable_errors = 12;
+            correction_limit     = 0;
             random_state         = seed ^ 64'h9E37_79B9_7F4A_7C15;
             if (random_state == 0) random_state = 1;
             for (int lane = 0; lane < 2; lane++) begin
@@ -480,6 +501,70 @@
             shortened_errors.push_back(16 * count + (k % 7));
         endfunction
 
+        // The next codeword is received nine symbols away from the one sent
+        // and eight away from another codeword, which the decoder takes.
+        function void queue_false_codeword();
+            codeword_errors.push_back(-1);
+        endfunction
+
+        // --------------------------------------------------------------------
+        // Correction limit
+        // --------------------------------------------------------------------
+
+        function void limit_written(int step, bit value);
+            limit_step.push_back(step);
+            limit_value.push_back(value);
+        endfunction
+
+        // Value that decodes a codeword, counted from its reference step:
+        // 0 or 1, or 2 where either may apply
+        function int limit_of(int codeword);
+            int ready;
+            int value;
+            bit either;
+            if (!codeword_ready_step.exists(codeword)) begin
+                return limit_step.size() > 0 ? int'(limit_value[$]) : int'(correction_limit);
+            end
+            ready  = codeword_ready_step[codeword];
+            value  = correction_limit;
+            either = 0;
+            foreach (limit_step[i]) begin
+                if (ready >= limit_step[i] - 25) begin
+                    value  = limit_value[i];
+                    either = 0;
+                end else if (ready == limit_step[i] - 26) begin
+                    if (value != limit_value[i]) either = 1;
+                    value = limit_value[i];
+                end else begin
+                    break;
+                end
+            end
+            return either ? 2 : value;
+        endfunction
+
+        // symbols corrected, or -1 for an uncorrectable codeword
+        function int corrections_of(int codeword);
+            if (!codeword_corrections.exists(codeword)) return 0;
+            if (limit_of(codeword) == 0) return codeword_corrections[codeword];
+            return codeword_corrections_limited[codeword];
+        endfunction
+
+        // frame data and flag under the writes known so far
+        function void settle(dfr_frame_record frame);
+            int limit;
+            if (limit_step.size() == 0) return;
+            frame.error_flag = 0;
+            for (int k = 0; k < 3; k++) begin
+                limit = limit_of(frame.codeword[k]);
+                if (limit == 2) begin
+                    frame.unreliable = 1;
+                    limit = 1;
+                end
+                frame.data[64 * k +: 64] = frame.block_option[k][limit];
+                if (frame.fail_option[k][limit]) frame.error_flag = 1;
+            end
+        endfunction
+
         function int marker_count_now();
             return marker_count;
         endfunction
@@ -790,14 +875,23 @@
                 request = shortened_errors.pop_front();
                 count   = request / 16;
                 add_shortened_error(248 + request % 16);
-            end else if (codeword_errors.size() > 0) begin
-                count = codeword_errors.pop_front();
-            end else if (uncorrectable_every > 0 && codeword_id % uncorrectable_every == uncorrectable_every - 1) begin
-                count = uncorrectable_errors;
             end else begin
-                count = errors_per_codeword;
+                if (codeword_errors.size() > 0) begin
+                    count = codeword_errors.pop_front();
+                end else if (error_sequence.size() > 0) begin
+                    count = error_sequence[codeword_id % error_sequence.size()];
+                end else if (uncorrectable_every > 0 && codeword_id % uncorrectable_every == uncorrectable_every - 1) begin
+                    count = uncorrectable_errors;
+                end else begin
+                    count = errors_per_codeword;
+                end
+                injected = count;
             end
             if (count > 248) count = 248;
+            if (count < 0) begin
+                add_false_codeword();
+                count = 0;
+            end
             while (count > 0) begin
                 int position;
                 position = random_below(248);
@@ -812,6 +906,9 @@
         protected function void add_shortened_error(int degree);
             logic [7:0] remainder [16];
             logic [7:0] carry;
+            // Marked here, not in begin_codeword, because one simulator's
+            // optimizer dropped a mark set there before this call.
+            injected = -2;
             foreach (remainder[j]) remainder[j] = 8'h00;
             remainder[0] = 8'(1 + random_below(255));
             repeat (degree) begin
@@ -826,6 +923,21 @@
             end
         endfunction
 
+        // a weight-17 codeword of one message symbol, nine of its symbols
+        // added as errors
+        protected function void add_false_codeword();
+            logic [7:0] word [248];
+            int         support [$];
+            foreach (word[n]) word[n] = 8'h00;
+            word[random_below(232)] = 8'(1 + random_below(255));
+            dfr_rs::encode(word);
+            foreach (word[n]) begin
+                if (word[n] != 0) support.push_back(n);
+            end
+            while (support.size() > 9) support.delete(random_below(support.size()));
+            foreach (support[i]) error_pattern[support[i]] = word[support[i]];
+        endfunction
+
         protected function dfr_block_t next_data_block();
             dfr_block_t block;
             logic [63:0] payload;
@@ -901,24 +1013,33 @@
 
         // decode what the receiver will see and release finished frames
         protected function void end_codeword();
-            logic [7:0] symbols [248];
-            bit         fail;
-            int         corrected;
+            logic [7:0] symbols [2][248];
+            bit         fail [2];
+            int         corrected [2];
             int         slot;
+            int         limit;
 
             for (int n = 0; n < 248; n++) begin
-                symbols[n] = payload_blocks[n / 8][8 * (n % 8) +: 8] ^ error_pattern[n];
+                symbols[0][n] = payload_blocks[n / 8][8 * (n % 8) +: 8] ^ error_pattern[n];
             end
-            fail = dfr_rs::decode(symbols, corrected);
+            symbols[1] = symbols[0];
+            fail[0] = dfr_rs::decode(symbols[0], corrected[0]);
+            codeword_degree[codeword_id] = dfr_rs::last_degree;
+            fail[1] = dfr_rs::decode(symbols[1], corrected[1], 1);
             slot = codeword_id % 4;
-            for (int b = 0; b < PAYLOAD_BLOCKS; b++) begin
-                for (int k = 0; k < 8; k++) decoded_blocks[slot][b][8 * k +: 8] = symbols[8 * b + k];
-            end
-            decoded_fail[slot] = fail;
-            codeword_corrections[codeword_id] = fail ? -1 : corrected;
+            for (int option = 0; option < 2; option++) begin
+                for (int b = 0; b < PAYLOAD_BLOCKS; b++) begin
+                    for (int k = 0; k < 8; k++) decoded_blocks[slot][option][b][8 * k +: 8] = symbols[option][8 * b + k];
+                end
+                decoded_fail[slot][option] = fail[option];
+            end
+            codeword_corrections[codeword_id]         = fail[0] ? -1 : corrected[0];
+            codeword_corrections_limited[codeword_id] = fail[1] ? -1 : corrected[1];
+            codeword_injected[codeword_id]            = injected;
+            limit = correction_limit;
             codewords_sent++;
-            if (fail) uncorrectable_sent++;
-            else symbols_corrected += corrected;
+            if (fail[limit]) uncorrectable_sent++;
+            else symbols_corrected += corrected[limit];
 
             while (open_frames.size() > 0) begin
                 dfr_frame_record frame;
@@ -942,14 +1063,21 @@
         endfunction
 
         protected function void finish_frame(dfr_frame_record frame);
+            int limit;
+            limit = correction_limit;
             frame.error_flag = 0;
             for (int k = 0; k < 3; k++) begin
                 int slot;
                 slot = frame.codeword[k] % 4;
-                frame.data[64 * k +: 64] = decoded_blocks[slot][frame.position[k]];
-                if (decoded_fail[slot]) frame.error_flag = 1;
+                for (int option = 0; option < 2; option++) begin
+                    frame.block_option[k][option] = decoded_blocks[slot][option][frame.position[k]];
+                    frame.fail_option[k][option]  = decoded_fail[slot][option];
+                end
+                frame.data[64 * k +: 64] = frame.block_option[k][limit];
+                if (frame.fail_option[k][limit]) frame.error_flag = 1;
             end
             frames.push_back(frame);
+            settle(frame);
         endfunction
 
     endclass
@@ -1019,15 +1147,18 @@
         endfunction
 
         protected function bit same(dfr_frame_record frame, logic [191:0] data, bit event_flag, bit error_flag);
+            tx.settle(frame);
             return frame.data === data && frame.event_flag == event_flag && frame.error_flag == error_flag;
         endfunction
 
         protected function bit unreliable_next();
+            if (next < tx.frames.size()) tx.settle(tx.frames[next]);
             return next < tx.frames.size() && tx.frames[next].unreliable;
         endfunction
 
         protected function int find_restart(logic [191:0] data);
             for (int j = next; j < tx.frames.size(); j++) begin
+                if (tx.frames[j].period_first) tx.settle(tx.frames[j]);
                 if (tx.frames[j].period_first && tx.frames[j].data === data) return j;
             end
             return -1;
@@ -1045,6 +1176,7 @@
 
             if (synced && next < tx.frames.size()) begin
                 expected = tx.frames[next];
+                tx.settle(expected);
                 if (!expected.unreliable && same(expected, data, event_flag, error_flag)) begin
                     last_index = next;
                     next++;
@@ -1102,6 +1234,7 @@
             for (int j = next; j < tx.frames.size(); j++) begin
                 int ready;
                 ready = tx.latency_reference(tx.frames[j].codeword[2]);
+                tx.settle(tx.frames[j]);
                 if (ready >= 0 && ready < step && !tx.frames[j].unreliable) count++;
             end
             return count;
