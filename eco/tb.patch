diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -5,11 +5,11 @@
 +test=payload
 +test=errors
 +test=enable
-+test=resets
-+test=crossing
++test=resets +seeds=3
++test=crossing +seeds=3
 +test=single
 +test=hotspot
-+test=apb
++test=apb +seeds=3
 +test=starve
 
 xbar_tile_tb
diff -ruN a/tb/xbar_plane_checks.sv b/tb/xbar_plane_checks.sv
--- a/tb/xbar_plane_checks.sv
+++ b/tb/xbar_plane_checks.sv
@@ -49,6 +49,58 @@
     end
   end
 
+  // LINK CREDITS
+  // For a linecard that keeps to its credits the owed count never needs its stop at 8, not even
+  // with three slot returns in one cycle. A cell dropped for an output out of service writes
+  // nothing to the SRAM and leaves the free list as it was, apart from the broken cell's slot.
+  for (genvar i = 0; i < PORTS; i++) begin : g_owed
+    int free_expected = -1;
+    int discarded = 0;              // beats of a dropped cell still to come
+
+    always @(posedge clk) begin
+      int returns;
+      int owed_next;
+      if (core_rst_n !== 1'b1) begin
+        free_expected = -1;
+        discarded = 0;
+      end else begin
+        if (g_input[i].u_ingress.start) begin
+          discarded = 0;
+        end else if (g_input[i].u_ingress.beat && discarded > 0) begin
+          if (g_input[i].u_ingress.write_enable !== 1'b0) begin
+            fail($sformatf("input %0d writes the SRAM for a beat of a cell dropped for an output out of service", i));
+          end
+          discarded--;
+        end
+        if (free_expected >= 0 && $countones(g_input[i].u_ingress.free) != free_expected) begin
+          fail($sformatf("input %0d has %0d free slots after a drop for an output out of service, expected %0d", i,
+                         $countones(g_input[i].u_ingress.free), free_expected));
+        end
+        free_expected = -1;
+        returns = int'(g_input[i].u_ingress.broken) + int'(g_input[i].u_ingress.disabled_drop) +
+                  int'(g_input[i].u_ingress.pop_valid);
+        owed_next = int'(g_input[i].u_ingress.owed) + returns - int'(g_input[i].u_ingress.pay);
+        if (!unprotected_sent[i] && owed_next > CELL_SLOTS) begin
+          fail($sformatf("input %0d owes %0d credits before the stop at %0d (%0d returns in this cycle)", i, owed_next,
+                         CELL_SLOTS, returns));
+        end
+        if (returns == 3) begin
+          triple_returns++;
+        end
+        if (g_input[i].u_ingress.disabled_drop === 1'b1) begin
+          if (g_input[i].u_ingress.broken) begin
+            double_drops_seen++;
+          end
+          if (g_input[i].u_ingress.write_enable !== 1'b0) begin
+            fail($sformatf("input %0d writes the SRAM for a cell dropped for an output out of service", i));
+          end
+          free_expected = $countones(g_input[i].u_ingress.free) + returns - 1;
+          discarded = BEATS - 1;
+        end
+      end
+    end
+  end
+
   // RESERVATIONS
   for (genvar g = 0; g < BUFFERS; g++) begin : g_group_count
     logic [PORTS-1:0] reserved_before = '0;
diff -ruN a/tb/xbar_ref_model.sv b/tb/xbar_ref_model.sv
--- a/tb/xbar_ref_model.sv
+++ b/tb/xbar_ref_model.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] ADDR_ACCEPTED = 12'h100;
   localparam logic [11:0] ADDR_DROPPED = 12'h120;
   localparam logic [11:0] ADDR_SENT = 12'h140;
-  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5842_2200;
 
   // Lags between an event at the ports and the core's counters and flags. The model counts an
   // rx event at the edge that samples it and a tx cell at its first beat, and the core counts
@@ -29,25 +29,35 @@
 
   typedef enum int {STATUS_LOW, STATUS_HIGH, STATUS_EITHER} status_e;
 
+  // The core marks its configuration invalid within a few edges of presetn, and the disables it
+  // held may act until then
+  localparam int APB_RESET_SEEN = 8;
+
   typedef struct {
     longint at;
     int index;
+    bit may_only;                   // may be set, never required
   } sticky_event_t;
 
   class xbar_ref_model;
 
     // INGRESS
     bit receiving [PORTS];
+    bit discarding [PORTS];
     bit receiving_maybe [PORTS];
+    bit receiving_gated [PORTS];
     int beats [PORTS];
     logic [CELL_W-1:0] stored [PORTS];
     logic [DEST_W-1:0] stored_dest [PORTS];
     longint soc_cycle [PORTS];
+    longint last_soc [PORTS] = '{default: -1};
 
     // EXPECTED CELLS
     xbar_cell flow [PORTS][PORTS][$];
     int waiting [PORTS];            // accepted or uncertain cells not yet seen at an output
     int unresolved [PORTS];
+    int uncounted [PORTS];          // cells whose counter is not yet known, from their SOC
+    xbar_cell gated_cells [$];      // cells sent while their output's state was changing
     bit match_by_data = 0;              // cells carry no tag (power-virus data)
     int unsigned delivered = 0;
     int unsigned delivered_from [PORTS] = '{default: 0};
@@ -68,6 +78,7 @@
     bit [31:0] history_accepted [HISTORY][PORTS];
     bit [31:0] history_dropped [HISTORY][PORTS];
     bit [31:0] history_sent [HISTORY][PORTS];
+    int history_uncounted [HISTORY][PORTS];
     sticky_event_t sticky_events [$];
     longint must_from;
     longint may_from;
@@ -75,8 +86,18 @@
     longint flood_first [PORTS] = '{default: -1};
     longint flood_last [PORTS];
 
+    // OUTPUTS OUT OF SERVICE
+    // The core's disables as the ingress sees them, as the outputs that must and that may be out of
+    // service for an SOC sampled now. They differ while a write or a reset leaves the edge open.
+    bit [7:0] off_must = '0;
+    bit [7:0] off_may = '0;
+    longint off_settle = -1;        // cycle at which off_may falls to off_must
+    int disabled_drops [PORTS] = '{default: 0};
+    int double_drops [PORTS] = '{default: 0};
+
     // REGISTERS
     bit [7:0] enable_reg = 8'hFF;
+    bit [7:0] disable_reg = 8'h00;
     bit snapshot_known = 0;
     bit snapshot_fresh [32];        // first read after a snapshot is checked against bounds
     bit [31:0] snapshot_value [32];  // index 0 ERROR, 8+i ACCEPTED, 16+i DROPPED, 24+o SENT
@@ -97,6 +118,7 @@
           history_accepted[h][i] = 0;
           history_dropped[h][i] = 0;
           history_sent[h][i] = 0;
+          history_uncounted[h][i] = 0;
         end
       end
       core_reset();
@@ -106,10 +128,13 @@
     function void core_reset();
       for (int i = 0; i < PORTS; i++) begin
         receiving[i] = 0;
+        receiving_gated[i] = 0;
+        discarding[i] = 0;
         beats[i] = 0;
         receiving_maybe[i] = 0;
         waiting[i] = 0;
         unresolved[i] = 0;
+        uncounted[i] = 0;
         link_held[i] = 0;
         known_drops[i] = 0;
         unprotected[i] = 0;
@@ -123,26 +148,68 @@
         end
       end
       sticky_events.delete();
+      gated_cells.delete();
+      unprotected_sent = '0;
+      off_must = '0;
+      off_may = '0;
+      off_settle = -1;
       must_from = cycle;
       may_from = cycle;
       reset_cycle = cycle;
     endfunction
 
-    function void add_sticky(int index, longint at);
+    function void add_sticky(int index, longint at, bit may_only = 0);
       sticky_event_t entry;
       entry.at = at;
       entry.index = index;
+      entry.may_only = may_only;
       sticky_events.push_back(entry);
     endfunction
 
+    // DISABLE EDGES
+    // A write may move the core's copy at any edge up to its completion
+    function void disables_open(bit [7:0] next);
+      off_may |= next;
+      off_must &= next;
+    endfunction
+
+    function void disables_set(bit [7:0] value);
+      off_may = value;
+      off_must = value;
+      off_settle = -1;
+    endfunction
+
+    // presetn makes the configuration invalid once the core has seen it
+    function void disables_lost();
+      off_must = '0;
+      off_settle = cycle + APB_RESET_SEEN;
+    endfunction
+
+    // After rst_n the resend of the kept bytes lands at an edge the ports do not show
+    function void disables_resend(bit [7:0] value);
+      off_must = '0;
+      off_may = value;
+      off_settle = -1;
+    endfunction
+
     // RX BEAT SAMPLED WHILE THE CORE IS OUT OF RESET
     function void rx_beat(int port, bit soc, logic [DEST_W-1:0] dest, logic [DATA_W-1:0] data, bit paused);
+      if (off_settle >= 0 && cycle >= off_settle) begin
+        off_may = off_must;
+        off_settle = -1;
+      end
       if (soc) begin
         bit certain = link_held[port] >= 1 || waiting[port] <= CELL_SLOTS - 1;
-        if (link_held[port] <= 0 && paused) begin
+        bit off = off_must[dest];
+        bit gate = off_may[dest] && !off;
+        bit broke = 0;
+        bit rogue = link_held[port] <= 0;
+        last_soc[port] = cycle;
+        if (rogue && paused) begin
           unprotected[port]++;
         end
         link_held[port]--;
+        discarding[port] = 0;
         if (receiving[port]) begin
           if (receiving_maybe[port]) begin
             fail($sformatf("bench: broken cell on input %0d without a certain slot", port));
@@ -151,12 +218,52 @@
           add_sticky(port, cycle);
           returns_due[port].push_back(cycle + DROP_CREDIT_SLACK);
           certain = 1;
+          broke = 1;
+          receiving[port] = 0;
+        end
+        if (gate && !certain) begin
+          fail($sformatf("bench: SOC on input %0d for output %0d while both its slot and the output's state are open",
+                         port, dest));
         end
+
+        // Out of service: a free slot or a broken one is taken and given back at once. Without
+        // a certain slot it may also be an overrun, which keeps its credit and may set OVERRUN.
+        if (off) begin
+          dropped[port]++;
+          disabled_drops[port]++;
+          if (broke) double_drops[port]++;
+          if (certain) begin
+            returns_due[port].push_back(cycle + DROP_CREDIT_SLACK);
+          end else begin
+            if (!paused) unprotected[port]++;
+            add_sticky(8 + port, cycle, 1);
+          end
+          if (rogue && (paused || (certain && !broke))) begin
+            unprotected_sent[port] = 1;
+          end
+          discarding[port] = 1;
+          beats[port] = 1;
+          return;
+        end
+        if (rogue) begin
+          unprotected_sent[port] = 1;
+        end
+
         receiving[port] = 1;
-        receiving_maybe[port] = !certain;
+        receiving_maybe[port] = !certain || gate;
+        receiving_gated[port] = gate;
+        if (!certain || gate) begin
+          uncounted[port]++;
+        end
         beats[port] = 0;
         stored_dest[port] = dest;
         soc_cycle[port] = cycle;
+      end else if (discarding[port]) begin
+        beats[port]++;
+        if (beats[port] == BEATS) begin
+          discarding[port] = 0;
+        end
+        return;
       end else if (!receiving[port]) begin
         add_sticky(16 + port, cycle);
         return;
@@ -167,16 +274,20 @@
       if (beats[port] == BEATS) begin
         xbar_cell item = new(port, int'(stored_dest[port]), int'(stored[port][55:32]));
         item.data = stored[port];
-        item.maybe = receiving_maybe[port];
+        item.maybe = receiving_maybe[port] && !receiving_gated[port];
+        item.gated = receiving_gated[port];
         item.last_cycle = cycle - 1;
         item.soc_cycle = soc_cycle[port];
         flow[port][stored_dest[port]].push_back(item);
         waiting[port]++;
-        if (item.maybe) begin
+        if (item.maybe || item.gated) begin
           unresolved[port]++;
         end else begin
           accepted[port]++;
         end
+        if (item.gated) begin
+          gated_cells.push_back(item);
+        end
         receiving[port] = 0;
       end
     endfunction
@@ -197,6 +308,7 @@
       end
       receiving[port] = 1;
       receiving_maybe[port] = 0;
+      discarding[port] = 0;
       beats[port] = 1;
       soc_cycle[port] = cycle;
     endfunction
@@ -224,12 +336,20 @@
       end
     endfunction
 
+    // A cell sent while its output's state was open and never delivered was dropped with its credit
+    // owed, and an uncertain slot that was not there was an overrun
     function void resolve_drop(xbar_cell item);
       dropped[item.source]++;
-      known_drops[item.source]++;
       unresolved[item.source]--;
+      uncounted[item.source]--;
       waiting[item.source]--;
-      add_sticky(8 + item.source, item.soc_cycle);
+      if (item.gated) begin
+        item.outcome = 2;
+        disabled_drops[item.source]++;
+      end else begin
+        known_drops[item.source]++;
+        add_sticky(8 + item.source, item.soc_cycle);
+      end
     endfunction
 
     function xbar_cell tx_cell(int port, logic [CELL_W-1:0] data);
@@ -287,7 +407,7 @@
       // Uncertain cells ahead of a delivered one were dropped, and certain ones are out of order
       for (int k = 0; k < found; k++) begin
         xbar_cell ahead = flow[source][port].pop_front();
-        if (ahead.maybe) begin
+        if (ahead.maybe || ahead.gated) begin
           resolve_drop(ahead);
         end else begin
           fail($sformatf("output %0d: %s left before %s of the same flow", port,
@@ -296,9 +416,11 @@
         end
       end
       item = flow[source][port].pop_front();
-      if (item.maybe) begin
+      if (item.maybe || item.gated) begin
         accepted[source]++;
         unresolved[source]--;
+        uncounted[source]--;
+        item.outcome = 1;
       end
       waiting[source]--;
       delivered++;
@@ -310,7 +432,7 @@
     function void resolve_idle();
       for (int i = 0; i < PORTS; i++) begin
         for (int o = 0; o < PORTS; o++) begin
-          while (flow[i][o].size() > 0 && flow[i][o][0].maybe) begin
+          while (flow[i][o].size() > 0 && (flow[i][o][0].maybe || flow[i][o][0].gated)) begin
             resolve_drop(flow[i][o].pop_front());
           end
         end
@@ -334,17 +456,20 @@
       return 1;
     endfunction
 
+    // A cell sent while its output's state changed may have been dropped, so the age of a flow
+    // runs from its first other cell
     function xbar_cell oldest_expected();
       xbar_cell oldest;
       for (int i = 0; i < PORTS; i++) begin
         for (int o = 0; o < PORTS; o++) begin
-          if (flow[i][o].size() == 0) begin
-            continue;
-          end
-          if (oldest == null) begin
-            oldest = flow[i][o][0];
-          end else if (flow[i][o][0].last_cycle < oldest.last_cycle) begin
-            oldest = flow[i][o][0];
+          foreach (flow[i][o][k]) begin
+            if (flow[i][o][k].gated) begin
+              continue;
+            end
+            if (oldest == null || flow[i][o][k].last_cycle < oldest.last_cycle) begin
+              oldest = flow[i][o][k];
+            end
+            break;
           end
         end
       end
@@ -365,6 +490,14 @@
       end
     endfunction
 
+    // With an input idle and its linecard out of credit, no pulse close to an SOC means that no slot
+    // was free for it, because the core pays whatever it owes at once
+    function void confirm_overrun(int port, longint at);
+      if (unprotected[port] > 0) unprotected[port]--;
+      known_drops[port]++;
+      add_sticky(8 + port, at);
+    endfunction
+
     // A cell sent without credit while payments are paused can push the owed count past 8, which
     // the count does not hold, so each such cell may cost the linecard one credit for good.
     function void settle_unprotected(int port);
@@ -420,6 +553,7 @@
         history_accepted[slot][i] = accepted[i];
         history_dropped[slot][i] = dropped[i];
         history_sent[slot][i] = sent[i];
+        history_uncounted[slot][i] = uncounted[i];
       end
     endfunction
 
@@ -435,7 +569,7 @@
         if (sticky_events[k].at > may_from) begin
           error_may[sticky_events[k].index] = 1;
         end
-        if (sticky_events[k].at > must_from && sticky_events[k].at <= first - COUNT_LAG) begin
+        if (!sticky_events[k].may_only && sticky_events[k].at > must_from && sticky_events[k].at <= first - COUNT_LAG) begin
           error_must[sticky_events[k].index] = 1;
         end
       end
@@ -456,9 +590,11 @@
           error_may[sticky_events[k].index] = 1;
         end
       end
+      // Cells not yet known to be accepted or dropped may be in either counter
       for (int i = 0; i < PORTS; i++) begin
-        bound_high[8 + i] = cycle - at < HISTORY ? history_accepted[slot][i] : accepted[i];
-        bound_high[16 + i] = cycle - at < HISTORY ? history_dropped[slot][i] : dropped[i];
+        int open = cycle - at < HISTORY ? history_uncounted[slot][i] : uncounted[i];
+        bound_high[8 + i] = (cycle - at < HISTORY ? history_accepted[slot][i] : accepted[i]) + open;
+        bound_high[16 + i] = (cycle - at < HISTORY ? history_dropped[slot][i] : dropped[i]) + open;
         bound_high[24 + i] = cycle - at < HISTORY ? history_sent[slot][i] : sent[i];
       end
       for (int r = 0; r < 32; r++) begin
@@ -533,7 +669,8 @@
       if (addr == ADDR_ID) begin
         if (data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
       end else if (addr == ADDR_INPUT_ENABLE) begin
-        if (data !== {24'b0, enable_reg}) fail($sformatf("INPUT_ENABLE reads %h, expected %h", data, enable_reg));
+        if (data !== {16'b0, disable_reg, enable_reg})
+          fail($sformatf("INPUT_ENABLE reads %h, expected %h", data, {16'b0, disable_reg, enable_reg}));
       end else if (addr == ADDR_SNAPSHOT) begin
         if (data !== 0) fail($sformatf("SNAPSHOT reads %h, expected 0", data));
       end else if (addr == ADDR_STATUS) begin
diff -ruN a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -123,6 +123,8 @@
   longint pulse_first [PORTS] = '{default: 0};
   longint pulse_last [PORTS] = '{default: 0};
   bit pulse_gap [PORTS] = '{default: 0};
+  longint pulse_log [PORTS][$];           // cycles of recent pulses, emptied by the tests that read it
+  int config_writes_open = 0;             // INPUT_ENABLE writes between their start and completion
 
   // Egress monitor
   bit out_busy [PORTS] = '{default: 0};
@@ -252,6 +254,7 @@
       end
     end else begin
       core_rise_time = $realtime;
+      model.disables_resend(model.disable_reg);
       if (presetn) begin
         reset_released();
       end
@@ -268,6 +271,8 @@
       release_time = -1;
       pending_clear_seen = 0;
       model.enable_reg = 8'hFF;
+      model.disable_reg = 8'h00;
+      model.disables_lost();
       model.disarm_all();
       credit_allowed = 8'hFF;
     end else begin
@@ -359,6 +364,9 @@
         end
         model.credit_pulse(i);
         linecard[i].credit(cycle);
+        if (pulse_log[i].size() < 64) begin
+          pulse_log[i].push_back(cycle);
+        end
         if (pulse_count[i] == 0) begin
           pulse_first[i] = cycle;
         end else if (pulse_count[i] < CELL_SLOTS && cycle != pulse_last[i] + 1) begin
@@ -655,6 +663,8 @@
     if (bound_checks) begin
       $display("reservations: %0d taken, a head at the limit waited at most %0d cycles behind %0d other inputs' reservations, %0d cycles in all, %0d waits reached the limit in the cycle of their grant",
                reservations_taken, wait_behind_worst, reservations_ahead_worst, wait_behind_limit, limit_at_grant);
+      $display("slot returns: %0d cycles with three returns on one input, %0d with two drops", triple_returns,
+               double_drops_seen);
       if (loop_shortest >= 0) begin
         $display("credit loop: %0d cycles at the shortest from a freed slot to beat 0 of the next cell written into it",
                  loop_shortest);
@@ -727,6 +737,12 @@
     if (addr == ADDR_STATUS && data[1] === 1'b0 && release_time >= 0 && release_time < apb.first_time) begin
       pending_clear_seen = 1;
     end
+
+    // With nothing pending and no write open, the core holds the pclk copy of the disables
+    if (addr == ADDR_STATUS && data[1] === 1'b0 && config_writes_open == 0 && rst_n && presetn &&
+        apb.first_core_resets == core_resets && apb.first_apb_resets == apb_resets) begin
+      model.disables_set(model.disable_reg);
+    end
   endtask
 
   task automatic apb_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobes,
@@ -735,17 +751,23 @@
     bit core_write = model.core_side(addr);
     bit [7:0] old_enable = model.enable_reg;
     bit [7:0] new_enable = strobes[0] ? value[7:0] : old_enable;
+    bit [7:0] new_disable = strobes[1] ? value[15:8] : model.disable_reg;
     int release_edges;
     bit recent_rise;
 
     wait_apb_ready();
     if (addr == ADDR_INPUT_ENABLE) begin
       credit_allowed = old_enable | new_enable;
+      model.disables_open(new_disable);
+      config_writes_open++;
     end
     if (addr == ADDR_SNAPSHOT) begin
       model.snapshot_begin(cycle);
     end
     apb.transfer(1, addr, value, strobes, data, error);
+    if (addr == ADDR_INPUT_ENABLE) begin
+      config_writes_open--;
+    end
     if (apb.abandoned || apb.first_apb_resets != apb.complete_apb_resets) begin
       if (addr == ADDR_SNAPSHOT) begin
         model.snapshot_lost();
@@ -797,11 +819,18 @@
       end
     end
 
-    // A presetn after the completion has already put the pclk copy back to 0xFF
+    // A presetn after the completion has already put the pclk copy back to its reset value. After
+    // a core reset in the write, the resend carries whatever the pclk copy holds.
     if (addr == ADDR_INPUT_ENABLE) begin
       if (apb_resets == apb.complete_apb_resets) begin
         if (error === 1'b0) begin
           model.enable_reg = new_enable;
+          model.disable_reg = new_disable;
+          if (apb.first_core_resets == core_resets) begin
+            model.disables_set(new_disable);
+          end else begin
+            model.disables_resend(new_disable);
+          end
         end
         credit_allowed = model.enable_reg;
       end
@@ -814,7 +843,15 @@
 
   task automatic set_enable(bit [7:0] value);
     logic error;
-    apb_write(ADDR_INPUT_ENABLE, {24'($urandom()), value}, 4'b0001 | 4'($urandom()), error);
+    apb_write(ADDR_INPUT_ENABLE, {16'($urandom()), model.disable_reg, value}, 4'b0001 | 4'($urandom()), error);
+  endtask
+
+  // The enable byte goes along unchanged or with its strobe low
+  task automatic set_disables(bit [7:0] value);
+    logic error;
+    logic [3:0] strobes = 4'b0010 | (4'($urandom()) & 4'b1101);
+    apb_write(ADDR_INPUT_ENABLE, {16'($urandom()), value, strobes[0] ? model.enable_reg : 8'($urandom())}, strobes,
+              error);
   endtask
 
   task automatic snapshot();
@@ -1190,6 +1227,9 @@
     idle_credit_check();
     idle_snapshot();
 
+    // an SOC for an output out of service with no free slot, from idle and after a partial cell
+    full_input_cases();
+
     // cells without credit into a congested output until the input's SRAM overflows
     target = $urandom_range(PORTS - 1);
     hot = $urandom_range(PORTS - 1);
@@ -1245,6 +1285,7 @@
   task automatic test_enable();
     int hot = $urandom_range(PORTS - 1);
     int target;
+    int dest;
     int owed;
     logic [31:0] data;
 
@@ -1328,6 +1369,427 @@
       idle_credit_check();
     end
     idle_snapshot();
+
+    // outputs out of service in traffic, and release 2.1 word writes
+    disable_traffic();
+    word_write_traffic();
+
+    // SOCs in every cycle of a write that changes an output's state, both ways
+    for (int k = 0; k < 2; k++) begin
+      dest = $urandom_range(PORTS - 1);
+      disable_edge(dest, 1);
+      disable_edge(dest, 0);
+    end
+
+    // drops from each state of the input, and three slot returns in one cycle
+    dest = (hot + 1 + $urandom_range(PORTS - 2)) % PORTS;
+    drop_cases(dest);
+    triple_sweep(hot, dest);
+    paused_drop(dest);
+    set_disables(8'h00);
+    if (bound_checks && (triple_returns == 0 || double_drops_seen == 0)) begin
+      fail($sformatf("bench: %0d cycles with three slot returns and %0d with two drops on one input",
+                     triple_returns, double_drops_seen));
+    end
+  endtask
+
+  // OUTPUTS OUT OF SERVICE
+  function automatic bit [7:0] some_outputs(int most);
+    bit [7:0] value;
+    do begin
+      value = 8'($urandom());
+    end while (value == 0 || $countones(value) > most);
+    return value;
+  endfunction
+
+  function automatic bit quiet_credits(int port, int cycles);
+    return pulse_log[port].size() == 0 || pulse_log[port][$] < cycle - cycles;
+  endfunction
+
+  function automatic int pulses_between(int port, longint from, longint to);
+    int count = 0;
+    foreach (pulse_log[port][k]) begin
+      if (pulse_log[port][k] >= from && pulse_log[port][k] <= to) count++;
+    end
+    return count;
+  endfunction
+
+  // One cell to every output from inputs that hold credits shows the core's disables at the ports,
+  // and a snapshot then checks the drops they were counted as
+  task automatic probe_disables(bit counted);
+    int source [$];
+    for (int i = 0; i < PORTS; i++) begin
+      if (model.link_held[i] > 0 && !linecard[i].busy()) source.push_back(i);
+    end
+    if (source.size() == 0) begin
+      fail("bench: no input holds a credit to probe the disables");
+      return;
+    end
+    for (int o = 0; o < PORTS; o++) begin
+      void'(linecard[source[$urandom_range(source.size() - 1)]].add_cell(o));
+    end
+    drain(1000);
+    idle_credit_check();
+    if (counted) begin
+      idle_snapshot();
+    end
+  endtask
+
+  // Every input sends more cells than it has slots to one output, so that each linecard spends every
+  // credit while its cells wait. A slot lost or given back twice by a drop then shows as an
+  // overrun or a corrupted cell.
+  task automatic fill_slots(int hot);
+    for (int i = 0; i < PORTS; i++) begin
+      repeat (CELL_SLOTS + 2) void'(linecard[i].add_cell(hot));
+    end
+    drain(3000);
+    idle_credit_check();
+  endtask
+
+  // Cells at the payload rate to random outputs while outputs are taken out of service and put back.
+  // One of the writes is a release 2.1 word write, which puts every output back.
+  task automatic disable_traffic();
+    int drops [PORTS];
+    int fewest;
+    int most;
+    logic error;
+
+    side_done = 0;
+    set_turnaround(1, 8);
+    for (int i = 0; i < PORTS; i++) begin
+      linecard[i].gap_percent = 3;
+      drops[i] = model.disabled_drops[i];
+    end
+    fork
+      begin
+        for (int step = 0; step < 9; step++) begin
+          wait_cycles(150 + $urandom_range(150));
+          if (step == 5) begin
+            apb_write(ADDR_INPUT_ENABLE, {24'h0, model.enable_reg}, 4'b1111, error);
+          end else begin
+            set_disables(some_outputs(4));
+          end
+          if (step % 3 == 1) begin
+            snapshot();
+            read_snapshot();
+          end
+        end
+        set_disables(8'h00);
+        side_done = 1;
+      end
+    join_none
+    while (!side_done) begin
+      for (int i = 0; i < PORTS; i++) begin
+        if ($urandom_range(63) < 50) begin
+          void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
+        end
+      end
+      wait_cycles(BEATS);
+    end
+    drain_uncertain(4000);
+    for (int i = 0; i < PORTS; i++) begin
+      linecard[i].gap_percent = 0;
+    end
+    idle_credit_check();
+    idle_snapshot();
+    for (int i = 0; i < PORTS; i++) begin
+      drops[i] = model.disabled_drops[i] - drops[i];
+      if (drops[i] == 0) begin
+        fail($sformatf("bench: input %0d dropped no cell for an output out of service", i));
+      end
+      if (i == 0 || drops[i] < fewest) fewest = drops[i];
+      if (i == 0 || drops[i] > most) most = drops[i];
+    end
+    $display("outputs: %0d to %0d cells per input dropped for outputs out of service in traffic", fewest, most);
+  endtask
+
+  // Release 2.1 word writes (0x0000_00xx, every strobe) in traffic keep every output in service
+  task automatic word_write_traffic();
+    int dropped_before = 0;
+    int dropped_after = 0;
+    logic error;
+
+    for (int i = 0; i < PORTS; i++) dropped_before += model.dropped[i];
+    side_done = 0;
+    set_turnaround(1, 8);
+    fork
+      begin
+        wait_cycles(200);
+        apb_write(ADDR_INPUT_ENABLE, 32'h0000_00FF, 4'b1111, error);
+        wait_cycles(100);
+        model.disarm_all();
+        apb_write(ADDR_INPUT_ENABLE, {24'h0, 8'($urandom())}, 4'b1111, error);
+        snapshot();
+        read_snapshot();
+        apb_write(ADDR_INPUT_ENABLE, 32'h0000_00FF, 4'b1111, error);
+        side_done = 1;
+      end
+    join_none
+    while (!side_done) begin
+      for (int i = 0; i < PORTS; i++) begin
+        if ($urandom_range(63) < 50) begin
+          void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
+        end
+      end
+      wait_cycles(BEATS);
+    end
+    drain(3000);
+    idle_credit_check();
+    idle_snapshot();
+    for (int i = 0; i < PORTS; i++) dropped_after += model.dropped[i];
+    if (dropped_after != dropped_before) begin
+      fail($sformatf("bench: %0d drops expected around release 2.1 word writes", dropped_after - dropped_before));
+    end
+  endtask
+
+  // Every input sends back to back to one output, input i starting i cycles after input 0, so that
+  // the ports sample an SOC for it in every cycle of the write that changes its state. The outcomes
+  // must change once, at an edge inside the write, and DROPPED must agree with them.
+  task automatic disable_edge(int dest, bit take_out);
+    bit [7:0] previous = take_out ? 8'h00 : 8'h01 << dest;
+    longint first;
+    longint complete;
+    longint last_old = -1;
+    longint first_new = -1;
+    longint low;
+    longint high;
+    bit sampled [longint];
+    int old_count = 0;
+    int new_count = 0;
+    string change = take_out ? "out of service" : "back in service";
+
+    set_disables(previous);
+    set_turnaround(1, 1);
+    model.gated_cells.delete();
+    for (int i = 0; i < PORTS; i++) begin
+      xbar_cell item = linecard[i].add_cell(dest);
+      item.idle_before = i;
+      repeat (11) void'(linecard[i].add_cell(dest));
+    end
+    wait_cycles(4);
+    set_disables(previous ^ (8'h01 << dest));
+    first = apb.first_cycle;
+    complete = apb.complete_cycle;
+    drain_uncertain(4000);
+
+    foreach (model.gated_cells[k]) begin
+      xbar_cell item = model.gated_cells[k];
+      bit delivered = item.outcome == 1;
+      sampled[item.soc_cycle] = 1;
+      if (item.outcome == 0) begin
+        fail($sformatf("bench: %s left open", item.name()));
+      end else if (delivered == take_out) begin
+        old_count++;
+        if (item.soc_cycle > last_old) last_old = item.soc_cycle;
+      end else begin
+        new_count++;
+        if (first_new < 0 || item.soc_cycle < first_new) first_new = item.soc_cycle;
+      end
+    end
+    for (longint c = first + 1; c <= complete; c++) begin
+      if (!sampled.exists(c)) begin
+        fail($sformatf("bench: no SOC for output %0d sampled in cycle %0d of the write", dest, c));
+        break;
+      end
+    end
+
+    // the edge lies after the last SOC judged by the old value and at or before the first judged by the new
+    low = last_old + 1 > first ? last_old + 1 : first;
+    high = first_new >= 0 && first_new < complete ? first_new : complete;
+    if (first_new >= 0 && last_old >= first_new) begin
+      fail($sformatf("output %0d %s: an SOC in cycle %0d saw the new state and one in cycle %0d the old", dest,
+                     change, first_new, last_old));
+    end else if (low > high) begin
+      fail($sformatf("output %0d %s at no edge between cycles %0d and %0d of the write (old state up to %0d, new from %0d)",
+                     dest, change, first, complete, last_old, first_new));
+    end
+    $display("outputs: output %0d %s at edge %0d, write from cycle %0d to %0d, %0d and %0d SOCs in it judged by the old and new state",
+             dest, change, low, first, complete, old_count, new_count);
+    idle_credit_check();
+    idle_snapshot();
+  endtask
+
+  // At every input: a cell for the output from idle, followed by a stray beat once its eight beats
+  // are over, then broken cells for it, each followed by an SOC while the input discards, for it
+  // and for an output in service. None sets BROKEN or OVERRUN. Then broken cells for another
+  // output, each ended by an SOC for this one: two drops in one cycle, BROKEN set and two credits
+  // owed. Full slots at the end show a broken slot that never came back.
+  task automatic drop_cases(int dest);
+    int hot = (dest + 1 + $urandom_range(PORTS - 2)) % PORTS;
+    int doubles = 0;
+    set_turnaround(1, 4);
+    set_disables(8'h01 << dest);
+    for (int i = 0; i < PORTS; i++) begin
+      xbar_cell item;
+      void'(linecard[i].add_cell(dest));
+      item = linecard[i].add_stray(1);
+      item.idle_before = $urandom_range(2);
+      void'(linecard[i].add_cell((dest + 1 + $urandom_range(PORTS - 2)) % PORTS));
+      void'(linecard[i].add_broken(dest, 1 + $urandom_range(6)));
+      void'(linecard[i].add_cell(dest));
+      void'(linecard[i].add_broken(dest, 1 + $urandom_range(6)));
+      void'(linecard[i].add_cell((dest + 1 + $urandom_range(PORTS - 2)) % PORTS));
+    end
+    drain(2000);
+    idle_credit_check();
+    fill_slots((dest + 1 + $urandom_range(PORTS - 2)) % PORTS);
+    idle_snapshot();
+
+    // Every input streams to a congested output and runs out of slots, so that each new cell takes
+    // the slot that a grant has just freed. The broken cell comes after 8 to 15 others and so meets
+    // every slot.
+    foreach (model.double_drops[i]) doubles -= model.double_drops[i];
+    for (int queued = CELL_SLOTS; queued < 2 * CELL_SLOTS; queued++) begin
+      for (int i = 0; i < PORTS; i++) begin
+        repeat (queued) void'(linecard[i].add_cell(hot));
+        void'(linecard[i].add_broken(hot, 1 + $urandom_range(6)));
+        void'(linecard[i].add_cell(dest));
+        void'(linecard[i].add_cell((dest + 1 + $urandom_range(PORTS - 2)) % PORTS));
+      end
+      drain(3000);
+      idle_credit_check();
+    end
+    fill_slots(hot);
+    idle_snapshot();
+    foreach (model.double_drops[i]) doubles += model.double_drops[i];
+    if (doubles != PORTS * CELL_SLOTS) begin
+      fail($sformatf("bench: %0d broken cells ended by an SOC for an output out of service, expected %0d", doubles,
+                     PORTS * CELL_SLOTS));
+    end
+  endtask
+
+  // As the sweep of a broken cell around a grant, with the broken cell ended by an SOC for an output
+  // out of service, so that for some offset a read grant, the broken cell and the dropped cell give
+  // back three slots in one cycle
+  task automatic triple_sweep(int hot, int dest);
+    int target = $urandom_range(PORTS - 1);
+    int partner = target ^ 1;
+    for (int offset = 0; offset < 24; offset++) begin
+      xbar_cell item;
+      for (int k = 0; k < 4; k++) begin
+        void'(linecard[partner].add_cell(hot));
+      end
+      void'(linecard[target].add_cell(hot));
+      void'(linecard[target].add_cell(hot));
+      item = linecard[target].add_broken(hot, 1);
+      item.idle_before = offset;
+      void'(linecard[target].add_cell(dest));
+      void'(linecard[target].add_cell(hot));
+      drain(1000);
+      idle_credit_check();
+    end
+    fill_slots(hot);
+    idle_snapshot();
+  endtask
+
+  // A disabled input whose linecard spent its 8 credits is owed 8. A cell without credit for an
+  // output out of service then returns one more, which the owed count must not hold, so the
+  // input is paid exactly 8 when enabled and the linecard writes off the credit it spent.
+  task automatic paused_drop(int dest);
+    int target = $urandom_range(PORTS - 1);
+    model.armed[target] = 0;
+    set_enable(~(8'h01 << target));
+    for (int k = 0; k < CELL_SLOTS; k++) begin
+      void'(linecard[target].add_cell((dest + 1 + k % (PORTS - 1)) % PORTS));
+    end
+    drain(2000);
+    void'(linecard[target].add_rogue(dest));
+    drain(200);
+    credit_watch_start();
+    set_enable(8'hFF);
+    wait_cycles(30);
+    if (pulse_count[target] != CELL_SLOTS || pulse_gap[target]) begin
+      fail($sformatf("input %0d received %0d credits on enable after a drop without credit, expected 8", target,
+                     pulse_count[target]));
+    end
+    idle_credit_check();
+    linecard[target].write_off(model.known_drops[target]);
+    model.link_held[target] += model.known_drops[target];
+    model.known_drops[target] = 0;
+    idle_snapshot();
+  endtask
+
+  // Every other input floods a congested output while the target keeps sending to it until its
+  // linecard holds no credit, sends nothing and has seen no credit for a while, so that every slot
+  // of the target is occupied, the last one by a partial cell if asked. A cell without credit for
+  // an output out of service then comes. With no credit pulse from shortly before its SOC up to the
+  // last one that a free slot would have caused, the case is known to have met an empty free list.
+  task automatic full_input_drop(int target, int hot, int dest, bit partial, output bit confirmed);
+    longint start = cycle;
+    longint at;
+    bit opened = 0;
+    xbar_cell item;
+
+    confirmed = 0;
+    congest(hot, target, 14);
+    wait_cycles(80);
+    pulse_log[target].delete();
+    forever begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail($sformatf("bench: input %0d never ran out of credits", target));
+        return;
+      end
+      if (linecard[target].busy()) continue;
+      if (linecard[target].held > 1 || (linecard[target].held == 1 && !partial)) begin
+        void'(linecard[target].add_cell(hot));
+        opened = 0;
+      end else if (linecard[target].held == 1) begin
+        void'(linecard[target].add_broken(hot, 2 + $urandom_range(5)));
+        opened = 1;
+      end else if ((!partial || opened) && quiet_credits(target, 6)) begin
+        break;
+      end
+    end
+
+    at = model.last_soc[target];
+    item = new(target, dest, linecard[target].next_sequence++);
+    item.rogue = 1;
+    linecard[target].queue.push_front(item);
+    while (model.last_soc[target] == at) @(posedge clk);
+    at = model.last_soc[target];
+    wait_cycles(3);
+    confirmed = pulses_between(target, at - 4, at + 2) == 0;
+    if (confirmed && !partial) begin
+      model.confirm_overrun(target, at);
+    end
+    drain_uncertain(6000);
+    idle_credit_check();
+    if (!partial && model.known_drops[target] > 0) begin
+      linecard[target].write_off(model.known_drops[target]);
+      model.link_held[target] += model.known_drops[target];
+      model.known_drops[target] = 0;
+    end
+    idle_snapshot();
+  endtask
+
+  task automatic full_input_cases();
+    int target;
+    int hot;
+    int dest;
+    bit confirmed;
+    string what;
+    string verdict;
+    for (int partial = 0; partial < 2; partial++) begin
+      int tries = 0;
+      do begin
+        target = $urandom_range(PORTS - 1);
+        hot = $urandom_range(PORTS - 1);
+        dest = (hot + 1 + $urandom_range(PORTS - 2)) % PORTS;
+        set_disables(8'h01 << dest);
+        full_input_drop(target, hot, dest, partial, confirmed);
+        fill_slots(hot);
+        tries++;
+      end while (!confirmed && tries < 4);
+      what = partial ? "a partial cell ended by an SOC for an output out of service" :
+                       "an SOC for an output out of service";
+      verdict = confirmed ? "confirmed" : "never confirmed";
+      $display("outputs: %s on input %0d with every slot occupied, %s after %0d tries", what, target, verdict, tries);
+      if (!confirmed) begin
+        fail($sformatf("bench: input %0d never met an SOC for an output out of service with no free slot", target));
+      end
+    end
+    set_disables(8'h00);
   endtask
 
   // RESETS
@@ -1376,7 +1838,7 @@
   task automatic first_access_after(bit apb_side, output bit wrote);
     logic [31:0] data;
     logic error;
-    int choice = $urandom_range(2);
+    int choice = $urandom_range(3);
     wrote = 0;
     if (apb_side) begin
       wait (presetn === 1'b1);
@@ -1387,10 +1849,14 @@
     case (choice)
       0: apb_read(ADDR_INPUT_ENABLE, data);
       1: apb_read(ADDR_STATUS, data);
-      default: begin
+      2: begin
         apb_write(ADDR_INPUT_ENABLE, 32'($urandom()) | 32'h1, 4'b0001, error);
         wrote = 1;
       end
+      default: begin
+        apb_write(ADDR_INPUT_ENABLE, {16'($urandom()), some_outputs(3), 8'($urandom()) | 8'h01}, 4'b0011, error);
+        wrote = 1;
+      end
     endcase
   endtask
 
@@ -1419,6 +1885,7 @@
       core = kind != 1;
       apb_side = kind != 0;
       set_turnaround(1, 16);
+      set_disables(iteration % 3 == 2 ? 8'h00 : some_outputs(3));
       start_traffic(6 + $urandom_range(10));
       wait_cycles(40 + $urandom_range(200));
       model.disarm_all();
@@ -1474,12 +1941,14 @@
       if (model.enable_reg != 8'hFF) begin
         set_enable(8'hFF);
       end
-      drain(3000);
+      drain_uncertain(3000);
       idle_credit_check();
+      probe_disables(0);
       if (iteration % 4 == 3) begin
         idle_snapshot();
       end
     end
+    set_disables(8'h00);
 
     // rst_n during each beat of a cell
     for (int position = 0; position < BEATS; position++) begin
@@ -1505,6 +1974,7 @@
   // RESETS ACROSS A CLOCK CROSSING
   task automatic crossing_case(int kind, bit snapshot_write, int offset);
     bit [7:0] target = 8'($urandom()) & ~(8'h01 << $urandom_range(PORTS - 1));
+    bit [7:0] outputs = some_outputs(4);
     int probe_input = $urandom_range(PORTS - 1);
     int probe_output = $urandom_range(PORTS - 1);
     bit [7:0] previous;
@@ -1512,6 +1982,7 @@
     logic error;
 
     if (snapshot_write) begin
+      set_disables(outputs);
       snapshot();
       read_register(ADDR_ERROR);
       read_register(ADDR_ACCEPTED + 12'(4 * probe_input));
@@ -1529,7 +2000,7 @@
         if (snapshot_write) begin
           apb_write(ADDR_SNAPSHOT, $urandom(), 4'($urandom()), error);
         end else begin
-          apb_write(ADDR_INPUT_ENABLE, {24'($urandom()), target}, 4'b0001, error);
+          apb_write(ADDR_INPUT_ENABLE, {16'($urandom()), outputs, target}, 4'b0011, error);
         end
         abandoned = apb.abandoned;
       end
@@ -1561,7 +2032,7 @@
       read_register(ADDR_ACCEPTED + 12'(4 * probe_input));
       read_register(ADDR_SENT + 12'(4 * probe_output));
     end else if (abandoned) begin
-      apb_write(ADDR_INPUT_ENABLE, {24'b0, target}, 4'b0001, error);
+      apb_write(ADDR_INPUT_ENABLE, {16'b0, outputs, target}, 4'b0011, error);
       read_register(ADDR_INPUT_ENABLE);
     end
 
@@ -1569,6 +2040,7 @@
       enable_all_and_check();
     end
     idle_credit_check();
+    probe_disables(0);
   endtask
 
   // An input enabled again pays exactly what it owes, on consecutive cycles
@@ -1604,6 +2076,7 @@
     span[1] = int'(apb.complete_cycle - apb.first_cycle) + 16;
     read_snapshot();
     $display("crossing: configuration write %0d cycles, snapshot %0d cycles", span[0] - 16, span[1] - 16);
+    set_disables(some_outputs(4));
 
     for (int transfer = 0; transfer < 2; transfer++) begin
       for (int kind = 0; kind < 3; kind++) begin
@@ -1844,6 +2317,7 @@
   endtask
 
   task automatic test_apb();
+    logic [3:0] lanes [5] = '{4'b0010, 4'b0001, 4'b1100, 4'b0011, 4'b0000};
     logic [31:0] data;
     logic [31:0] first;
     logic error;
@@ -1924,6 +2398,25 @@
       idle_credit_check();
     end
 
+    // each byte lane of INPUT_ENABLE alone, both, and neither, checked at the ports
+    foreach (lanes[k]) begin
+      bit [7:0] enables;
+      bit [7:0] outputs;
+      do begin
+        enables = 8'($urandom());
+        outputs = 8'($urandom());
+      end while (enables == model.enable_reg || outputs == model.disable_reg);
+      apb_write(ADDR_INPUT_ENABLE, {16'($urandom()), outputs, enables}, lanes[k], error);
+      apb_read(ADDR_INPUT_ENABLE, data);
+      model.disarm_all();
+      probe_enables();
+      set_enable(8'hFF);
+      wait_cycles(20);
+      idle_credit_check();
+      probe_disables(1);
+    end
+    set_disables(8'h00);
+
     // counters survive a snapshot and sticky errors clear
     for (int i = 0; i < PORTS; i++) begin
       xbar_cell item;
@@ -2261,9 +2754,11 @@
     // Cycle limits per run, about twice what each needs
     case (test_name)
       "sustained": watchdog_cycles = 30000;
-      "crossing":  watchdog_cycles = 150000;
+      "crossing":  watchdog_cycles = 250000;
       "resets":    watchdog_cycles = 40000;
       "apb":       watchdog_cycles = 50000;
+      "enable":    watchdog_cycles = 60000;
+      "errors":    watchdog_cycles = 60000;
       "starve":    watchdog_cycles = 110000;
       "drops":     watchdog_cycles = (64'd1 << 27) + 100000;
       default:     watchdog_cycles = 20000;
diff -ruN a/tb/xbar_tb_pkg.sv b/tb/xbar_tb_pkg.sv
--- a/tb/xbar_tb_pkg.sv
+++ b/tb/xbar_tb_pkg.sv
@@ -18,6 +18,11 @@
   int reservations_ahead_worst = 0; // most other members reserved during one such wait
   int limit_at_grant = 0;           // waits that reached the limit in the cycle of their grant
   int loop_shortest = -1;           // cycles from a freed slot to beat 0 of the next cell in it
+  int triple_returns = 0;           // cycles in which one input took back three slots
+  int double_drops_seen = 0;        // cycles in which one input dropped two cells
+
+  // Inputs that sent an SOC without a credit that may have taken a slot, since the last core reset
+  bit [PORTS-1:0] unprotected_sent = '0;
 
   // CELL IDENTITY
   localparam logic [3:0] TAG_MARK = 4'hA;
@@ -46,6 +51,8 @@
     int idle_before = 0;            // idle cycles before the first beat
     bit rogue = 0;                  // sent with no credit held
     bit maybe = 0;                  // slot not certain, the cell may be dropped
+    bit gated = 0;                  // sent while its output's state changed, the cell may be dropped
+    int outcome = 0;                // of a gated cell, 1 delivered or 2 dropped
     longint last_cycle = 0;         // cycle of the last beat on rx
     longint soc_cycle = 0;          // cycle of the SOC on rx
 
