diff -ruN a/rtl/xbar_apb_regs.sv b/rtl/xbar_apb_regs.sv
--- a/rtl/xbar_apb_regs.sv	2026-12-24 21:13:26.428400814 +0000
+++ b/rtl/xbar_apb_regs.sv	2026-12-24 21:13:41.306442332 +0000
@@ -13,6 +13,8 @@
   input  logic [11:0]                       paddr,
   input  logic [PORTS-1:0]                  write_enables,         // pwdata[7:0]
   input  logic                              write_strobe,          // pstrb[0]
+  input  logic [PORTS-1:0]                  write_disables,        // pwdata[15:8]
+  input  logic                              write_disable_strobe,  // pstrb[1]
   output logic [31:0]                       prdata,
   output logic                              pready,
   output logic                              pslverr,
@@ -20,6 +22,7 @@
   // HANDSHAKES
   output logic                              config_request,
   output logic [PORTS-1:0]                  config_data,
+  output logic [PORTS-1:0]                  config_disables,
   input  logic                              config_acknowledge,    // clk
   output logic                              snapshot_request,
   input  logic                              snapshot_acknowledge,  // clk
@@ -31,13 +34,14 @@
   input  logic [3*PORTS-1:0]                hold_errors
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5842_2200;
 
   logic                            core_reset;
   logic                            config_acknowledge_sync;
   logic                            snapshot_acknowledge_sync;
   logic                            config_pending;
   logic [PORTS-1:0]                input_enable;
+  logic [PORTS-1:0]                output_disable;
   logic [PORTS-1:0][COUNTER_W-1:0] snapshot_accepted;
   logic [PORTS-1:0][COUNTER_W-1:0] snapshot_dropped;
   logic [PORTS-1:0][COUNTER_W-1:0] snapshot_sent;
@@ -122,10 +126,11 @@
     end
   end
 
-  // The resend carries the pclk copy, a software write its own byte
+  // The resend carries the pclk copies, a software write its own bytes
   always_ff @(posedge pclk) begin
     if (config_start) begin
       config_data <= (write_strobe && !config_pending) ? write_enables : input_enable;
+      config_disables <= (write_disable_strobe && !config_pending) ? write_disables : output_disable;
     end
   end
 
@@ -133,8 +138,10 @@
   always_ff @(posedge pclk) begin
     if (!apb_rst_n) begin
       input_enable <= '1;
+      output_disable <= '0;
     end else if (config_acknowledged) begin
       input_enable <= config_data;
+      output_disable <= config_disables;
     end
   end
 
@@ -158,7 +165,7 @@
   end
 
   assign read_data = ({32{select_id}} & ID_VALUE)
-                   | ({32{select_enable}} & 32'(input_enable))
+                   | ({32{select_enable}} & {16'd0, output_disable, input_enable})
                    | ({32{select_status}} & {30'd0, config_pending | core_reset, core_reset})
                    | ({32{select_error}} & 32'(snapshot_errors))
                    | ({32{counter_page}} & counter_data);
@@ -174,6 +181,11 @@
     config_request && !config_acknowledge_sync |=> config_request && $stable(config_data)
   );
 
+  config_disables_held : assert property (
+    @(posedge pclk) disable iff (!apb_rst_n || core_reset)
+    config_request && !config_acknowledge_sync |=> $stable(config_disables)
+  );
+
   snapshot_request_held : assert property (
     @(posedge pclk) disable iff (!apb_rst_n || core_reset)
     snapshot_request && !snapshot_acknowledge_sync |=> snapshot_request
diff -ruN a/rtl/xbar_control.sv b/rtl/xbar_control.sv
--- a/rtl/xbar_control.sv	2026-12-24 21:13:26.428622008 +0000
+++ b/rtl/xbar_control.sv	2026-12-24 21:13:54.227686106 +0000
@@ -15,7 +15,7 @@
   input  logic             pwrite,
   input  logic [11:0]      paddr,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0]      pwdata,           // only the enable byte is used
+  input  logic [31:0]      pwdata,           // only the two low bytes are used
   input  logic [3:0]       pstrb,
   input  logic [2:0]       pprot,            // ignored
   /* verilator lint_on UNUSEDSIGNAL */
@@ -26,10 +26,11 @@
   // CORE CONFIGURATION
   output logic             config_valid,
   output logic [PORTS-1:0] input_enable,
+  output logic [PORTS-1:0] output_disable,
 
   // CORE EVENTS
   input  logic [PORTS-1:0] cell_accepted,
-  input  logic [PORTS-1:0] cell_dropped,
+  input  logic [PORTS-1:0][1:0] cells_dropped,
   input  logic [PORTS-1:0] error_broken,
   input  logic [PORTS-1:0] error_overrun,
   input  logic [PORTS-1:0] error_stray,
@@ -38,6 +39,7 @@
 
   logic                            config_request;
   logic [PORTS-1:0]                config_data;
+  logic [PORTS-1:0]                config_disables;
   logic                            config_acknowledge;
   logic                            snapshot_request;
   logic                            snapshot_acknowledge;
@@ -57,11 +59,14 @@
     .paddr                (paddr),
     .write_enables        (pwdata[PORTS-1:0]),
     .write_strobe         (pstrb[0]),
+    .write_disables       (pwdata[PORTS +: PORTS]),
+    .write_disable_strobe (pstrb[1]),
     .prdata               (prdata),
     .pready               (pready),
     .pslverr              (pslverr),
     .config_request       (config_request),
     .config_data          (config_data),
+    .config_disables      (config_disables),
     .config_acknowledge   (config_acknowledge),
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
@@ -78,13 +83,15 @@
     .presetn              (presetn),
     .config_request       (config_request),
     .config_data          (config_data),
+    .config_disables      (config_disables),
     .config_acknowledge   (config_acknowledge),
     .snapshot_request     (snapshot_request),
     .snapshot_acknowledge (snapshot_acknowledge),
     .config_valid         (config_valid),
     .input_enable         (input_enable),
+    .output_disable       (output_disable),
     .cell_accepted        (cell_accepted),
-    .cell_dropped         (cell_dropped),
+    .cells_dropped        (cells_dropped),
     .cell_sent            (cell_sent),
     .error_broken         (error_broken),
     .error_overrun        (error_overrun),
diff -ruN a/rtl/xbar_core_regs.sv b/rtl/xbar_core_regs.sv
--- a/rtl/xbar_core_regs.sv	2026-12-24 21:13:26.428677402 +0000
+++ b/rtl/xbar_core_regs.sv	2026-12-24 21:30:59.988616075 +0000
@@ -9,6 +9,7 @@
   // HANDSHAKES
   input  logic                              config_request,        // pclk
   input  logic [PORTS-1:0]                  config_data,           // pclk, held while requested
+  input  logic [PORTS-1:0]                  config_disables,       // pclk, held while requested
   output logic                              config_acknowledge,
   input  logic                              snapshot_request,      // pclk
   output logic                              snapshot_acknowledge,
@@ -16,10 +17,11 @@
   // CONFIGURATION
   output logic                              config_valid,
   output logic [PORTS-1:0]                  input_enable,
+  output logic [PORTS-1:0]                  output_disable,
 
   // EVENTS
   input  logic [PORTS-1:0]                  cell_accepted,
-  input  logic [PORTS-1:0]                  cell_dropped,
+  input  logic [PORTS-1:0][1:0]             cells_dropped,         // 0, 1 or 2 per cycle
   input  logic [PORTS-1:0]                  cell_sent,
   input  logic [PORTS-1:0]                  error_broken,
   input  logic [PORTS-1:0]                  error_overrun,
@@ -41,6 +43,7 @@
   logic [PORTS-1:0][COUNTER_W-1:0] dropped;
   logic [PORTS-1:0][COUNTER_W-1:0] sent;
   logic [3*PORTS-1:0]              sticky_errors;
+  logic [PORTS-1:0]                dropped_carry;             // into bit 1 of dropped
 
   // SYNCHRONIZERS
   xbar_reset_sync u_apb_reset_sync (
@@ -87,6 +90,7 @@
   always_ff @(posedge clk) begin
     if (config_load) begin
       input_enable <= config_data;
+      output_disable <= config_disables;
     end
   end
 
@@ -99,6 +103,14 @@
   end
 
   // COUNTERS
+  // The drop count comes late from the ingress, so it only selects between the upper bits of dropped and their
+  // increment, and stays off the carry chain.
+  always_comb begin
+    for (int port = 0; port < PORTS; port++) begin
+      dropped_carry[port] = cells_dropped[port][1] || (cells_dropped[port][0] && dropped[port][0]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int port = 0; port < PORTS; port++) begin
       if (!core_rst_n) begin
@@ -109,8 +121,9 @@
         if (cell_accepted[port]) begin
           accepted[port] <= accepted[port] + 1'b1;
         end
-        if (cell_dropped[port]) begin
-          dropped[port] <= dropped[port] + 1'b1;
+        if (cells_dropped[port] != 2'd0) begin
+          dropped[port] <= {dropped_carry[port] ? dropped[port][COUNTER_W-1:1] + 1'b1 : dropped[port][COUNTER_W-1:1],
+                            dropped[port][0] ^ cells_dropped[port][0]};
         end
         if (cell_sent[port]) begin
           sent[port] <= sent[port] + 1'b1;
diff -ruN a/rtl/xbar_ingress.sv b/rtl/xbar_ingress.sv
--- a/rtl/xbar_ingress.sv	2026-12-24 21:13:26.428777619 +0000
+++ b/rtl/xbar_ingress.sv	2026-12-24 21:14:09.133180884 +0000
@@ -15,6 +15,7 @@
   // CONFIGURATION
   input  logic                         config_valid,
   input  logic                         input_enable,
+  input  logic [PORTS-1:0]             output_disable,
 
   // SRAM WRITE PORT
   output logic                         write_enable,
@@ -30,7 +31,7 @@
 
   // EVENTS
   output logic                         cell_accepted,
-  output logic                         cell_dropped,
+  output logic [1:0]                   cells_dropped,
   output logic                         error_broken,
   output logic                         error_overrun,
   output logic                         error_stray
@@ -64,6 +65,8 @@
   logic                     complete;
   logic                     broken;
   logic                     overrun;
+  logic                     dest_disabled;
+  logic                     disabled_drop;
   logic [CELL_SLOTS-1:0]    free_taken;
   logic [CELL_SLOTS-1:0]    free_returned;
   logic                     pay;
@@ -88,12 +91,19 @@
   assign complete = append && beat_count == BEAT_W'(BEATS - 1);
   assign broken = start && state == RECEIVE;
   assign overrun = start && !slot_available && !broken;
-  assign take = start && (slot_available || broken);
+  assign take = start && (slot_available || broken) && !disabled_drop;
 
   // A start that breaks a cell takes over the broken cell's slot, so it is never
-  // dropped for want of a slot and one drop at most is counted per cycle.
+  // dropped for want of a slot.
   assign take_slot = broken ? cell_slot : lowest_free;
 
+  // OUTPUT DISABLE
+  // A cell for a disabled output is dropped whole whenever it could have had a
+  // slot, so its credit is owed back at once. One that breaks a cell leaves the
+  // broken slot free, and two drops are counted in that cycle.
+  assign dest_disabled = config_valid && output_disable[beat_dest];
+  assign disabled_drop = start && dest_disabled && (slot_available || broken);
+
   always_comb begin
     slot_available = 1'b0;
     lowest_free = '0;
@@ -137,7 +147,7 @@
   always_comb begin
     for (int s = 0; s < CELL_SLOTS; s++) begin
       free_taken[s] = take && !broken && lowest_free == SLOT_W'(s);
-      free_returned[s] = pop_valid && pop_slot == SLOT_W'(s);
+      free_returned[s] = (pop_valid && pop_slot == SLOT_W'(s)) || (broken && disabled_drop && cell_slot == SLOT_W'(s));
     end
   end
 
@@ -171,7 +181,7 @@
   // given, so the owed count stops at the slot count. The grant arrives late in
   // the cycle, so its return is added last.
   always_comb begin
-    owed_kept = owed + CREDIT_W'(broken) - CREDIT_W'(pay);
+    owed_kept = owed + CREDIT_W'(broken) + CREDIT_W'(disabled_drop) - CREDIT_W'(pay);
     owed_raised = owed_kept + 1'b1;
     if (owed_kept > CREDIT_W'(CELL_SLOTS)) begin
       owed_kept = CREDIT_W'(CELL_SLOTS);
@@ -193,7 +203,7 @@
 
   // EVENTS
   assign cell_accepted = complete;
-  assign cell_dropped = broken || overrun;
+  assign cells_dropped = 2'(broken) + 2'(overrun) + 2'(disabled_drop);
   assign error_broken = broken;
   assign error_overrun = overrun;
   assign error_stray = beat && !beat_soc && state == IDLE;
@@ -202,5 +212,8 @@
   owed_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) owed <= CREDIT_W'(CELL_SLOTS));
   return_of_used_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (free & free_returned) == '0);
   receiving_slot_not_queued: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop_valid && state == RECEIVE && pop_slot == cell_slot));
+  two_drops_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cells_dropped <= 2'd2);
+  no_write_at_disabled_drop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) disabled_drop |-> !write_enable && free_taken == '0);
+  disabled_drop_discards: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) disabled_drop |=> state == DISCARD);
 
 endmodule
diff -ruN a/rtl/xbar_plane.sv b/rtl/xbar_plane.sv
--- a/rtl/xbar_plane.sv	2026-12-24 21:13:26.428912522 +0000
+++ b/rtl/xbar_plane.sv	2026-12-24 21:14:22.895973241 +0000
@@ -48,8 +48,9 @@
   // CONFIGURATION AND EVENTS
   logic                                config_valid;
   logic [PORTS-1:0]                    input_enable;
+  logic [PORTS-1:0]                    output_disable;
   logic [PORTS-1:0]                    cell_accepted;
-  logic [PORTS-1:0]                    cell_dropped;
+  logic [PORTS-1:0][1:0]               cells_dropped;
   logic [PORTS-1:0]                    error_broken;
   logic [PORTS-1:0]                    error_overrun;
   logic [PORTS-1:0]                    error_stray;
@@ -116,8 +117,9 @@
     .pslverr       (pslverr),
     .config_valid  (config_valid),
     .input_enable  (input_enable),
+    .output_disable (output_disable),
     .cell_accepted (cell_accepted),
-    .cell_dropped  (cell_dropped),
+    .cells_dropped (cells_dropped),
     .error_broken  (error_broken),
     .error_overrun (error_overrun),
     .error_stray   (error_stray),
@@ -136,6 +138,7 @@
       .credit        (credit[i]),
       .config_valid  (config_valid),
       .input_enable  (input_enable[i]),
+      .output_disable (output_disable),
       .write_enable  (write_enable[i]),
       .write_address (write_address[i]),
       .write_data    (write_data[i]),
@@ -145,7 +148,7 @@
       .pop_valid     (pop_valid[i]),
       .pop_slot      (pop_slot[i]),
       .cell_accepted (cell_accepted[i]),
-      .cell_dropped  (cell_dropped[i]),
+      .cells_dropped (cells_dropped[i]),
       .error_broken  (error_broken[i]),
       .error_overrun (error_overrun[i]),
       .error_stray   (error_stray[i])
