diff -ruN a/rtl/dfr_aligner.sv b/rtl/dfr_aligner.sv
--- a/rtl/dfr_aligner.sv	2026-12-21 07:21:54.822465469 +0000
+++ b/rtl/dfr_aligner.sv	2026-12-21 07:22:05.616236872 +0000
@@ -10,6 +10,7 @@
     input  logic        tx_event,
     input  logic        bist_run,
     input  logic [15:0] event_timeout,
+    input  logic [3:0]  link_disable,
 
     // Slice status, three bits a link
     input  logic [11:0] fifo_count,
@@ -24,6 +25,9 @@
     output logic        sample_valid,
     output logic        sample_first,
 
+    // Links outside the active-link mask
+    output logic [3:0]  excluded,
+
     // Status and events for the core registers
     output logic [1:0]  align_state,
     output logic [3:0]  holding,
@@ -51,6 +55,7 @@
     logic [15:0] timer;
     logic        release_stage;
     logic        first_stage;
+    logic        mask_active;
 
     logic [3:0]  available;
     logic [3:0]  head_event;
@@ -61,6 +66,11 @@
     logic        any_holding;
     logic        release_now;
     logic        timeout_now;
+    logic        arm_allowed;
+    logic        mask_load;
+    logic [3:0]  present;
+    logic [3:0]  outside_drop;
+    logic [3:0]  counted;
 
     // ------------------------------------------------------------------------
     // BIST hold
@@ -126,12 +136,14 @@
     // Decisions
     // ------------------------------------------------------------------------
 
-    assign any_fault    = |fault_q;
-    assign link_holding = (state == ARMED) ? (available & head_event) : 4'd0;
-    assign all_holding  = &link_holding;
+    assign any_fault    = |(fault_q & ~excluded);
+    assign link_holding = (state == ARMED) ? (available & head_event & ~excluded) : 4'd0;
+    assign all_holding  = &(link_holding | excluded);
     assign any_holding  = |link_holding;
+    assign present      = available | excluded;
+    assign arm_allowed  = tx_event_q & ~(&link_disable);
 
-    assign release_now = ~any_fault & (((state == ARMED) & all_holding) | ((state == ALIGNED) & (&available)));
+    assign release_now = mask_active & ~any_fault & (((state == ARMED) & all_holding) | ((state == ALIGNED) & (&present)));
     assign timeout_now = ~any_fault & (state == ARMED) & any_holding & ~all_holding & (timer >= event_timeout);
 
     always_comb begin
@@ -142,8 +154,11 @@
         endcase
     end
 
-    assign pop         = (release_now ? 4'hF : drop) & {4{~hold_active}};
-    assign release_set = release_now & ~hold_active;
+    // Links outside the mask drop every head frame, also in a release cycle
+    assign outside_drop = available & excluded;
+    assign pop          = ((release_now ? ~excluded : drop) | outside_drop) & {4{~hold_active}};
+    assign release_set  = release_now & ~hold_active;
+    assign counted      = pop & ~excluded;
 
     always_comb begin
         state_next = state;
@@ -152,7 +167,7 @@
         end else begin
             case (state)
                 IDLE: begin
-                    if (tx_event_q) begin
+                    if (arm_allowed) begin
                         state_next = ARMED;
                     end
                 end
@@ -164,7 +179,7 @@
                     end
                 end
                 ALIGNED: begin
-                    if (tx_event_q) begin
+                    if (arm_allowed) begin
                         state_next = ARMED;
                     end
                 end
@@ -176,6 +191,25 @@
     end
 
     // ------------------------------------------------------------------------
+    // Active-link mask
+    // ------------------------------------------------------------------------
+
+    // The mask follows LINK_DISABLE in idle and loads at each arming. The
+    // empty test and the load read the same cycle, and the registered flag
+    // gates every release.
+    assign mask_load = hold_active | (state == IDLE) | ((state == ALIGNED) & (state_next == ARMED));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            excluded    <= 4'd0;
+            mask_active <= 1'b1;
+        end else if (mask_load) begin
+            excluded    <= link_disable;
+            mask_active <= ~(&link_disable);
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // State, pop history and time-out counter
     // ------------------------------------------------------------------------
 
@@ -241,8 +275,8 @@
             timed_out   <= timeout_now & ~hold_active;
             align_ended <= any_fault & (state != IDLE);
             align_lost  <= any_fault & (state == ALIGNED);
-            fault_seen  <= any_fault;
-            dropped     <= release_now ? 3'd0 : 3'(pop[0]) + 3'(pop[1]) + 3'(pop[2]) + 3'(pop[3]);
+            fault_seen  <= |(fault_q & ~link_disable);
+            dropped     <= release_now ? 3'd0 : 3'(counted[0]) + 3'(counted[1]) + 3'(counted[2]) + 3'(counted[3]);
         end
     end
 
diff -ruN a/rtl/dfr_core_regs.sv b/rtl/dfr_core_regs.sv
--- a/rtl/dfr_core_regs.sv	2026-12-21 07:21:54.822727731 +0000
+++ b/rtl/dfr_core_regs.sv	2026-12-21 07:22:05.616516306 +0000
@@ -30,9 +30,11 @@
     input  logic        align_lost,
     input  logic        fault_seen,
     input  logic [2:0]  dropped,
+    input  logic [3:0]  excluded,
 
     // Settings
     output logic        blank_enable,
+    output logic [3:0]  link_disable,
     output logic [15:0] event_timeout,
     output logic        irq_pending
 );
@@ -74,11 +76,15 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             blank_enable  <= 1'b0;
+            link_disable  <= 4'd0;
             irq_enable    <= 4'd0;
             event_timeout <= 16'd160;
         end else if (write_hit) begin
             case (index)
-                CONTROL:       blank_enable  <= request_wdata[0];
+                CONTROL: begin
+                    blank_enable <= request_wdata[0];
+                    link_disable <= request_wdata[7:4];
+                end
                 IRQ_ENABLE:    irq_enable    <= request_wdata[3:0];
                 EVENT_TIMEOUT: event_timeout <= request_wdata[15:0];
                 default:       ;
@@ -157,10 +163,10 @@
 
     always_comb begin
         case (index)
-            CONTROL:        read_data = {31'd0, blank_enable};
+            CONTROL:        read_data = {24'd0, link_disable, 3'd0, blank_enable};
             IRQ_ENABLE:     read_data = {28'd0, irq_enable};
             IRQ_STATUS:     read_data = {28'd0, irq_status};
-            ALIGN_STATUS:   read_data = {24'd0, holding, 2'd0, align_state};
+            ALIGN_STATUS:   read_data = {20'd0, excluded, holding, 2'd0, align_state};
             EVENT_TIMEOUT:  read_data = {16'd0, event_timeout};
             EVENT_SETS:     read_data = event_sets;
             TIMEOUTS:       read_data = timeouts;
diff -ruN a/rtl/dfr_slice.sv b/rtl/dfr_slice.sv
--- a/rtl/dfr_slice.sv	2026-12-21 07:21:54.823738954 +0000
+++ b/rtl/dfr_slice.sv	2026-12-21 07:22:05.616739574 +0000
@@ -39,6 +39,7 @@
     input  logic         release_set,
     input  logic         hold,
     input  logic         blank,
+    input  logic         excluded,
 
     // Sample bus, channels 16*LINK to 16*LINK+15
     output logic [191:0] sample_data,
@@ -87,6 +88,8 @@
     logic         release_q;
     logic         hold_q;
     logic         blank_q;
+    logic         zero_q;
+    logic         blank_select;
     logic [191:0] head_data;
     logic         head_error;
     logic [191:0] channels;
@@ -224,12 +227,14 @@
             release_q <= 1'b0;
             hold_q    <= 1'b0;
             blank_q   <= 1'b0;
+            zero_q    <= 1'b0;
             fault     <= 1'b0;
         end else begin
             pop_q     <= pop & ~hold_q;
             release_q <= release_set & ~hold_q;
             hold_q    <= hold;
             blank_q   <= blank;
+            zero_q    <= excluded;
             fault     <= link_fault;
         end
     end
@@ -258,9 +263,12 @@
     // Unpacker and sample register
     // ------------------------------------------------------------------------
 
+    // A link outside the mask gives zero channels, like a blanked frame
+    assign blank_select = (head_error & blank_q) | zero_q;
+
     dfr_unpacker u_unpacker (
         .frame_data (head_data),
-        .blank      (head_error & blank_q),
+        .blank      (blank_select),
         .channel    (channels)
     );
 
diff -ruN a/rtl/dfr_top.sv b/rtl/dfr_top.sv
--- a/rtl/dfr_top.sv	2026-12-21 07:21:54.823965829 +0000
+++ b/rtl/dfr_top.sv	2026-12-21 07:22:05.617115177 +0000
@@ -124,6 +124,8 @@
     logic         fault_seen;
     logic [2:0]   dropped;
     logic         blank_enable;
+    logic [3:0]   link_disable;
+    logic [3:0]   excluded;
     logic [15:0]  event_timeout;
     logic         irq_pending;
 
@@ -289,6 +291,7 @@
         .release_set         (release_set),
         .hold                (hold),
         .blank               (blank_enable),
+        .excluded            (excluded[0]),
         .sample_data         (sample_data[191:0]),
         .request_valid_in    (request_valid[0]),
         .request_write_in    (request_write[0]),
@@ -378,6 +381,7 @@
         .release_set         (release_set),
         .hold                (hold),
         .blank               (blank_enable),
+        .excluded            (excluded[1]),
         .sample_data         (sample_data[383:192]),
         .request_valid_in    (request_valid[1]),
         .request_write_in    (request_write[1]),
@@ -467,6 +471,7 @@
         .release_set         (release_set),
         .hold                (hold),
         .blank               (blank_enable),
+        .excluded            (excluded[2]),
         .sample_data         (sample_data[575:384]),
         .request_valid_in    (request_valid[2]),
         .request_write_in    (request_write[2]),
@@ -556,6 +561,7 @@
         .release_set         (release_set),
         .hold                (hold),
         .blank               (blank_enable),
+        .excluded            (excluded[3]),
         .sample_data         (sample_data[767:576]),
         .request_valid_in    (request_valid[3]),
         .request_write_in    (request_write[3]),
@@ -623,6 +629,7 @@
         .tx_event      (tx_event_relay[1]),
         .bist_run      (bist_run_chain[2]),
         .event_timeout (event_timeout),
+        .link_disable  (link_disable),
         .fifo_count    (fifo_count),
         .fifo_events   (fifo_events),
         .fault         (slice_fault),
@@ -631,6 +638,7 @@
         .hold          (hold),
         .sample_valid  (sample_valid),
         .sample_first  (sample_first),
+        .excluded      (excluded),
         .align_state   (align_state),
         .holding       (holding),
         .released      (released),
@@ -662,7 +670,9 @@
         .align_lost         (align_lost),
         .fault_seen         (fault_seen),
         .dropped            (dropped),
+        .excluded           (excluded),
         .blank_enable       (blank_enable),
+        .link_disable       (link_disable),
         .event_timeout      (event_timeout),
         .irq_pending        (irq_pending)
     );
