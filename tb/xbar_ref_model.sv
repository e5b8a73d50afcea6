package xbar_ref_model_pkg;

  import xbar_pkg::*;
  import xbar_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_INPUT_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h100;
  localparam logic [11:0] ADDR_DROPPED = 12'h120;
  localparam logic [11:0] ADDR_SENT = 12'h140;
  localparam logic [31:0] ID_VALUE = 32'h5842_0100;

  // Lags between an event at the ports and the core's counters and flags. The model counts an
  // rx event at the edge that samples it and a tx cell at its first beat, and the core counts
  // later, so a snapshot taken during traffic is bounded by the model's counts shortly before
  // the first access cycle and at completion.
  localparam int COUNT_LAG = 6;
  localparam int SENT_LAG = 14;
  localparam int HISTORY = 16;

  // A credit for a return known at the ports must arrive within this many cycles. A cell's grant
  // is at least 7 edges before its first tx beat is sampled, and a broken drop happens at its SOC.
  localparam int CELL_CREDIT_SLACK = 4;
  localparam int DROP_CREDIT_SLACK = 12;

  typedef enum int {STATUS_LOW, STATUS_HIGH, STATUS_EITHER} status_e;

  typedef struct {
    longint at;
    int index;
  } sticky_event_t;

  class xbar_ref_model;

    // INGRESS
    bit receiving [PORTS];
    bit receiving_maybe [PORTS];
    int beats [PORTS];
    logic [CELL_W-1:0] stored [PORTS];
    logic [DEST_W-1:0] stored_dest [PORTS];
    longint soc_cycle [PORTS];

    // EXPECTED CELLS
    xbar_cell flow [PORTS][PORTS][$];
    int waiting [PORTS];            // accepted or uncertain cells not yet seen at an output
    int unresolved [PORTS];
    bit match_by_data = 0;              // cells carry no tag (power-virus data)
    int unsigned delivered = 0;
    int unsigned delivered_from [PORTS] = '{default: 0};

    // LINK CREDITS
    int link_held [PORTS];          // pulses less SOCs since the last core reset
    int known_drops [PORTS];         // credits the linecard will never see again
    int unprotected [PORTS];         // SOCs without credit while payments were paused
    bit armed [PORTS];
    longint returns_due [PORTS][$];
    int pulses_since_arm [PORTS] = '{default: 0};
    int returns_since_arm [PORTS] = '{default: 0};

    // COUNTERS AND STICKY ERRORS
    bit [31:0] accepted [PORTS];
    bit [31:0] dropped [PORTS];
    bit [31:0] sent [PORTS];
    bit [31:0] history_accepted [HISTORY][PORTS];
    bit [31:0] history_dropped [HISTORY][PORTS];
    bit [31:0] history_sent [HISTORY][PORTS];
    sticky_event_t sticky_events [$];
    longint must_from;
    longint may_from;
    longint reset_cycle = -1;
    longint flood_first [PORTS] = '{default: -1};
    longint flood_last [PORTS];

    // REGISTERS
    bit [7:0] enable_reg = 8'hFF;
    bit snapshot_known = 0;
    bit snapshot_fresh [32];        // first read after a snapshot is checked against bounds
    bit [31:0] snapshot_value [32];  // index 0 ERROR, 8+i ACCEPTED, 16+i DROPPED, 24+o SENT
    bit [31:0] bound_low [32];
    bit [31:0] bound_high [32];
    bit [23:0] error_must = '0;
    bit [23:0] error_may = '0;

    function new();
      for (int r = 0; r < 32; r++) begin
        snapshot_fresh[r] = 0;
        snapshot_value[r] = 0;
        bound_low[r] = 0;
        bound_high[r] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        for (int i = 0; i < PORTS; i++) begin
          history_accepted[h][i] = 0;
          history_dropped[h][i] = 0;
          history_sent[h][i] = 0;
        end
      end
      core_reset();
    endfunction

    // CORE RESET
    function void core_reset();
      for (int i = 0; i < PORTS; i++) begin
        receiving[i] = 0;
        beats[i] = 0;
        receiving_maybe[i] = 0;
        waiting[i] = 0;
        unresolved[i] = 0;
        link_held[i] = 0;
        known_drops[i] = 0;
        unprotected[i] = 0;
        armed[i] = 0;
        returns_due[i].delete();
        accepted[i] = 0;
        dropped[i] = 0;
        sent[i] = 0;
        for (int o = 0; o < PORTS; o++) begin
          flow[i][o].delete();
        end
      end
      sticky_events.delete();
      must_from = cycle;
      may_from = cycle;
      reset_cycle = cycle;
    endfunction

    function void add_sticky(int index, longint at);
      sticky_event_t entry;
      entry.at = at;
      entry.index = index;
      sticky_events.push_back(entry);
    endfunction

    // RX BEAT SAMPLED WHILE THE CORE IS OUT OF RESET
    function void rx_beat(int port, bit soc, logic [DEST_W-1:0] dest, logic [DATA_W-1:0] data, bit paused);
      if (soc) begin
        bit certain = link_held[port] >= 1 || waiting[port] <= CELL_SLOTS - 1;
        if (link_held[port] <= 0 && paused) begin
          unprotected[port]++;
        end
        link_held[port]--;
        if (receiving[port]) begin
          if (receiving_maybe[port]) begin
            fail($sformatf("bench: broken cell on input %0d without a certain slot", port));
          end
          dropped[port]++;
          add_sticky(port, cycle);
          returns_due[port].push_back(cycle + DROP_CREDIT_SLACK);
          certain = 1;
        end
        receiving[port] = 1;
        receiving_maybe[port] = !certain;
        beats[port] = 0;
        stored_dest[port] = dest;
        soc_cycle[port] = cycle;
      end else if (!receiving[port]) begin
        add_sticky(16 + port, cycle);
        return;
      end

      stored[port][beats[port]*DATA_W +: DATA_W] = data;
      beats[port]++;
      if (beats[port] == BEATS) begin
        xbar_cell item = new(port, int'(stored_dest[port]), int'(stored[port][55:32]));
        item.data = stored[port];
        item.maybe = receiving_maybe[port];
        item.last_cycle = cycle - 1;
        item.soc_cycle = soc_cycle[port];
        flow[port][stored_dest[port]].push_back(item);
        waiting[port]++;
        if (item.maybe) begin
          unresolved[port]++;
        end else begin
          accepted[port]++;
        end
        receiving[port] = 0;
      end
    endfunction

    // SOC FLOOD
    // Lone SOC beats on consecutive cycles each break the cell that the one before opened. Of their
    // sticky events only the first and the last are listed, which is all a snapshot after the
    // flood asks about.
    function void flood_soc(int port);
      link_held[port]--;
      if (receiving[port]) begin
        dropped[port]++;
        returns_due[port].push_back(cycle + DROP_CREDIT_SLACK);
        if (flood_first[port] < 0) begin
          flood_first[port] = cycle;
        end
        flood_last[port] = cycle;
      end
      receiving[port] = 1;
      receiving_maybe[port] = 0;
      beats[port] = 1;
      soc_cycle[port] = cycle;
    endfunction

    function void flood_end();
      for (int i = 0; i < PORTS; i++) begin
        if (flood_first[i] >= 0) begin
          add_sticky(i, flood_first[i]);
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        if (flood_first[i] >= 0) begin
          add_sticky(i, flood_last[i]);
          flood_first[i] = -1;
        end
      end
    endfunction

    // TX CELL
    function void tx_start(int port, logic [DATA_W-1:0] first_beat);
      sent[port]++;
      if (!match_by_data && first_beat[63:60] == TAG_MARK) begin
        int source = int'(first_beat[58:56]);
        returns_due[source].push_back(cycle + CELL_CREDIT_SLACK);
      end
    endfunction

    function void resolve_drop(xbar_cell item);
      dropped[item.source]++;
      known_drops[item.source]++;
      unresolved[item.source]--;
      waiting[item.source]--;
      add_sticky(8 + item.source, item.soc_cycle);
    endfunction

    function xbar_cell tx_cell(int port, logic [CELL_W-1:0] data);
      int source = -1;
      int found = -1;
      xbar_cell item;

      if (match_by_data) begin
        longint oldest = -1;
        for (int i = 0; i < PORTS; i++) begin
          for (int k = 0; k < flow[i][port].size(); k++) begin
            if (flow[i][port][k].data == data) begin
              if (oldest < 0 || flow[i][port][k].last_cycle < oldest) begin
                oldest = flow[i][port][k].last_cycle;
                source = i;
                found = k;
              end
              break;
            end
          end
        end
        if (found < 0) begin
          fail($sformatf("output %0d delivered a cell that matches no expected cell", port));
          return null;
        end
      end else begin
        int unsigned serial = int'(data[55:32]);
        if (data[63:60] != TAG_MARK) begin
          fail($sformatf("output %0d delivered a cell without a tag, beat 0 %h", port, data[63:0]));
          return null;
        end
        source = int'(data[58:56]);
        for (int k = 0; k < flow[source][port].size(); k++) begin
          if (flow[source][port][k].serial == serial) begin
            found = k;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("output %0d delivered cell %0d.%0d, which is not expected there (duplicate, lost or misrouted)",
                         port, source, serial));
          return null;
        end
        if (flow[source][port][found].data != data) begin
          for (int b = 0; b < BEATS; b++) begin
            if (flow[source][port][found].beat(b) != data[b*DATA_W +: DATA_W]) begin
              fail($sformatf("output %0d cell %0d.%0d beat %0d is %h, expected %h", port, source, serial, b,
                             data[b*DATA_W +: DATA_W], flow[source][port][found].beat(b)));
              break;
            end
          end
        end
      end

      // Uncertain cells ahead of a delivered one were dropped, and certain ones are out of order
      for (int k = 0; k < found; k++) begin
        xbar_cell ahead = flow[source][port].pop_front();
        if (ahead.maybe) begin
          resolve_drop(ahead);
        end else begin
          fail($sformatf("output %0d: %s left before %s of the same flow", port,
                         flow[source][port][0].name(), ahead.name()));
          waiting[source]--;
        end
      end
      item = flow[source][port].pop_front();
      if (item.maybe) begin
        accepted[source]++;
        unresolved[source]--;
      end
      waiting[source]--;
      delivered++;
      delivered_from[source]++;
      return item;
    endfunction

    // Once the plane is idle, every uncertain cell still expected was dropped
    function void resolve_idle();
      for (int i = 0; i < PORTS; i++) begin
        for (int o = 0; o < PORTS; o++) begin
          while (flow[i][o].size() > 0 && flow[i][o][0].maybe) begin
            resolve_drop(flow[i][o].pop_front());
          end
        end
      end
    endfunction

    function int expected_count();
      int total = 0;
      for (int i = 0; i < PORTS; i++) begin
        total += waiting[i];
      end
      return total;
    endfunction

    function bit idle();
      for (int i = 0; i < PORTS; i++) begin
        if (receiving[i] || waiting[i] != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function xbar_cell oldest_expected();
      xbar_cell oldest;
      for (int i = 0; i < PORTS; i++) begin
        for (int o = 0; o < PORTS; o++) begin
          if (flow[i][o].size() == 0) begin
            continue;
          end
          if (oldest == null) begin
            oldest = flow[i][o][0];
          end else if (flow[i][o][0].last_cycle < oldest.last_cycle) begin
            oldest = flow[i][o][0];
          end
        end
      end
      return oldest;
    endfunction

    // LINK CREDITS
    function void credit_pulse(int port);
      int ceiling;
      link_held[port]++;
      ceiling = CELL_SLOTS - known_drops[port] - ((receiving[port] && !receiving_maybe[port]) ? 1 : 0);
      if (link_held[port] > ceiling) begin
        fail($sformatf("input %0d received a credit beyond those owed (held %0d, at most %0d)", port,
                       link_held[port], ceiling));
      end
      if (armed[port]) begin
        pulses_since_arm[port]++;
      end
    endfunction

    // A cell sent without credit while payments are paused can push the owed count past 8, which
    // the count does not hold, so each such cell may cost the linecard one credit for good.
    function void settle_unprotected(int port);
      int lost = CELL_SLOTS - known_drops[port] - link_held[port];
      if (unprotected[port] == 0) begin
        return;
      end
      if (lost >= 0 && lost <= unprotected[port]) begin
        known_drops[port] += lost;
        if (lost > 0) begin
          $display("input %0d: %0d of its credits not returned after cells sent without credit while payments were paused",
                   port, lost);
        end
      end
      unprotected[port] = 0;
    endfunction

    // Credits due at the ports are checked only while the input stays enabled with a valid
    // configuration, so the test arms an input at idle and disarms it before any disable or reset.
    function void arm(int port);
      armed[port] = 1;
      returns_due[port].delete();
      pulses_since_arm[port] = 0;
      returns_since_arm[port] = 0;
    endfunction

    function void disarm_all();
      for (int i = 0; i < PORTS; i++) begin
        armed[i] = 0;
      end
    endfunction

    function void check_credits_due();
      for (int i = 0; i < PORTS; i++) begin
        while (returns_due[i].size() > 0 && returns_due[i][0] <= cycle) begin
          void'(returns_due[i].pop_front());
          if (armed[i]) begin
            returns_since_arm[i]++;
          end
        end
        if (armed[i] && pulses_since_arm[i] < returns_since_arm[i]) begin
          fail($sformatf("input %0d is owed a credit that was not paid (%0d returns seen, %0d pulses)", i,
                         returns_since_arm[i], pulses_since_arm[i]));
          arm(i);
        end
      end
    endfunction

    // COUNTER HISTORY
    function void tick();
      int slot = int'(cycle % HISTORY);
      for (int i = 0; i < PORTS; i++) begin
        history_accepted[slot][i] = accepted[i];
        history_dropped[slot][i] = dropped[i];
        history_sent[slot][i] = sent[i];
      end
    endfunction

    // SNAPSHOT
    function void snapshot_begin(longint first);
      int count_slot = int'((first - COUNT_LAG) % HISTORY);
      int sent_slot = int'((first - SENT_LAG) % HISTORY);
      bit early = first - SENT_LAG < must_from;
      error_must = '0;
      error_may = '0;
      // events up to now may be captured, collected here before a reset can clear the list
      foreach (sticky_events[k]) begin
        if (sticky_events[k].at > may_from) begin
          error_may[sticky_events[k].index] = 1;
        end
        if (sticky_events[k].at > must_from && sticky_events[k].at <= first - COUNT_LAG) begin
          error_must[sticky_events[k].index] = 1;
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        bound_low[8 + i] = early ? 0 : history_accepted[count_slot][i];
        bound_low[16 + i] = early ? 0 : history_dropped[count_slot][i];
        bound_low[24 + i] = early ? 0 : history_sent[sent_slot][i];
      end
    endfunction

    // Upper bounds come from the history at the completion edge, because a core reset may already
    // have cleared the model's counts when the transfer returns.
    function void snapshot_done(longint first, longint complete);
      longint at = (reset_cycle > first && reset_cycle <= complete) ? reset_cycle - 1 : complete;
      int slot = int'(at % HISTORY);
      foreach (sticky_events[k]) begin
        if (sticky_events[k].at > may_from) begin
          error_may[sticky_events[k].index] = 1;
        end
      end
      for (int i = 0; i < PORTS; i++) begin
        bound_high[8 + i] = cycle - at < HISTORY ? history_accepted[slot][i] : accepted[i];
        bound_high[16 + i] = cycle - at < HISTORY ? history_dropped[slot][i] : dropped[i];
        bound_high[24 + i] = cycle - at < HISTORY ? history_sent[slot][i] : sent[i];
      end
      for (int r = 0; r < 32; r++) begin
        snapshot_fresh[r] = 1;
      end
      snapshot_known = 1;
      must_from = complete;
      may_from = first - COUNT_LAG;
      while (sticky_events.size() > 0 && sticky_events[0].at <= may_from) begin
        void'(sticky_events.pop_front());
      end
    endfunction

    // The core may have taken the snapshot and cleared its flags, but the registers keep their values
    function void snapshot_lost();
      must_from = cycle;
    endfunction

    // REGISTER READS
    function int snapshot_index(logic [11:0] addr);
      if (addr == ADDR_ERROR) return 0;
      if (addr >= ADDR_ACCEPTED && addr < ADDR_ACCEPTED + 32) return 8 + int'((addr - ADDR_ACCEPTED) >> 2);
      if (addr >= ADDR_DROPPED && addr < ADDR_DROPPED + 32) return 16 + int'((addr - ADDR_DROPPED) >> 2);
      if (addr >= ADDR_SENT && addr < ADDR_SENT + 32) return 24 + int'((addr - ADDR_SENT) >> 2);
      return -1;
    endfunction

    function bit mapped(logic [11:0] addr);
      if (addr[1:0] != 0) return 0;
      return addr == ADDR_ID || addr == ADDR_INPUT_ENABLE || addr == ADDR_STATUS || addr == ADDR_SNAPSHOT ||
             snapshot_index(addr) >= 0;
    endfunction

    function bit read_only(logic [11:0] addr);
      return mapped(addr) && addr != ADDR_INPUT_ENABLE && addr != ADDR_SNAPSHOT;
    endfunction

    function bit core_side(logic [11:0] addr);
      return addr == ADDR_INPUT_ENABLE || addr == ADDR_SNAPSHOT;
    endfunction

    function string register_name(logic [11:0] addr);
      int index = snapshot_index(addr);
      case (addr)
        ADDR_ID: return "ID";
        ADDR_INPUT_ENABLE: return "INPUT_ENABLE";
        ADDR_STATUS: return "STATUS";
        ADDR_SNAPSHOT: return "SNAPSHOT";
        default: ;
      endcase
      if (index == 0) return "ERROR";
      if (index >= 24) return $sformatf("SENT[%0d]", index - 24);
      if (index >= 16) return $sformatf("DROPPED[%0d]", index - 16);
      if (index >= 8) return $sformatf("ACCEPTED[%0d]", index - 8);
      return $sformatf("unmapped 0x%03h", addr);
    endfunction

    function void check_read(logic [11:0] addr, logic [31:0] data, logic error, status_e core_reset_flag,
                             status_e pending_flag);
      int index = snapshot_index(addr);
      string name = register_name(addr);

      if ($isunknown(error) || error !== !mapped(addr)) begin
        fail($sformatf("read of %s: pslverr %b, expected %b", name, error, !mapped(addr)));
        return;
      end
      if (!mapped(addr)) begin
        if (data !== 0) fail($sformatf("read of %s returned %h, expected 0", name, data));
        return;
      end

      if (addr == ADDR_ID) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
      end else if (addr == ADDR_INPUT_ENABLE) begin
        if (data !== {24'b0, enable_reg}) fail($sformatf("INPUT_ENABLE reads %h, expected %h", data, enable_reg));
      end else if (addr == ADDR_SNAPSHOT) begin
        if (data !== 0) fail($sformatf("SNAPSHOT reads %h, expected 0", data));
      end else if (addr == ADDR_STATUS) begin
        if ($isunknown(data) || data[31:2] != 0) fail($sformatf("STATUS reads %h, reserved bits not 0", data));
        if (core_reset_flag != STATUS_EITHER && data[0] !== (core_reset_flag == STATUS_HIGH))
          fail($sformatf("STATUS.CORE_RESET reads %b, expected %b", data[0], core_reset_flag == STATUS_HIGH));
        if (pending_flag != STATUS_EITHER && data[1] !== (pending_flag == STATUS_HIGH))
          fail($sformatf("STATUS.CONFIG_PENDING reads %b, expected %b", data[1], pending_flag == STATUS_HIGH));
      end else if (snapshot_known) begin
        if ($isunknown(data)) begin
          fail($sformatf("%s reads %h after a snapshot", name, data));
        end else if (snapshot_fresh[index]) begin
          snapshot_fresh[index] = 0;
          snapshot_value[index] = data;
          if (index == 0) begin
            bit [23:0] flags = data[23:0];
            if (data[31:24] != 0) fail($sformatf("ERROR reads %h, reserved bits not 0", data));
            if ((flags & error_must) != error_must || (flags & ~error_may) != 0)
              fail($sformatf("ERROR reads %h, expected all of %h and none outside %h", flags, error_must, error_may));
          end else if (data < bound_low[index] || data > bound_high[index]) begin
            fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, bound_low[index], bound_high[index]));
          end
        end else if (data !== snapshot_value[index]) begin
          fail($sformatf("%s reads %h, but holds %h since the last snapshot", name, data, snapshot_value[index]));
        end
      end
    endfunction

    function void check_write(logic [11:0] addr, logic error, logic [31:0] data);
      bit expect_error = !mapped(addr) || read_only(addr);
      if (error !== expect_error)
        fail($sformatf("write to %s: pslverr %b, expected %b", register_name(addr), error, expect_error));
      if (data !== 0)
        fail($sformatf("write to %s: prdata %h, expected 0", register_name(addr), data));
    endfunction
  endclass

  // OUTPUT ARBITER ORDER
  // The cells of one output in the order its arbiter serves them, for traffic in which every
  // input's scheduler takes each cell in the cycle it joins its VOQ. A cell whose last beat is
  // on rx in cycle L can then start on tx in cycle L + 9, and the arbiter serves the buffers
  // round-robin, starting after the buffer it served last, from the heads that are ready.
  class xbar_output_order;
    int last_buffer = BUFFERS - 1;
    longint free_at = 0;                // first cycle in which the next cell can start on tx
    xbar_cell waiting [BUFFERS][$];     // in slot order
    longint ready [BUFFERS][$];

    function void add(xbar_cell item, longint last_cycle);
      int buffer = item.source / INPUTS_PER_BUFFER;
      waiting[buffer].push_back(item);
      ready[buffer].push_back(last_cycle + 9);
    endfunction

    function bit idle();
      for (int g = 0; g < BUFFERS; g++) begin
        if (waiting[g].size() > 0) return 0;
      end
      return 1;
    endfunction

    // The cell that starts on tx in cycle now, or null
    function xbar_cell step(longint now);
      if (now < free_at) begin
        return null;
      end
      for (int k = 1; k <= BUFFERS; k++) begin
        int g = (last_buffer + k) % BUFFERS;
        if (ready[g].size() > 0 && ready[g][0] <= now) begin
          last_buffer = g;
          free_at = now + BEATS;
          void'(ready[g].pop_front());
          return waiting[g].pop_front();
        end
      end
      return null;
    endfunction
  endclass

  // VOQ ORDER OF ONE INPUT
  // The cycles in which one input's scheduler takes its cells, while no other input of its group
  // sends. The scheduler takes a cell at most every 8 cycles, round-robin after the VOQ it took
  // last, among the VOQs whose head has joined and whose group counter is above zero. A cell
  // whose last beat is on rx in cycle L joins in cycle L + 2, a cell taken in cycle D can start on
  // tx in cycle D + 7, and a cell whose last beat is on tx in cycle X returns its credit for cycle
  // X + 2. A head that waited 64 cycles for a credit would reserve its counter, which this model
  // leaves out, so it reports such a wait as the end of what it can predict.
  class xbar_input_order;
    int source;
    int last_queue = PORTS - 1;
    xbar_cell queue [PORTS][$];
    longint joined [PORTS][$];
    int count [PORTS];
    int waited [PORTS];
    longint returns [PORTS][$];
    longint next_take = 0;
    longint taken [longint];            // cycle in which each cell was taken, by source and serial
    int choices = 0;                    // takes with more than one VOQ to choose from
    int takes = 0;
    bit lost = 0;

    function new(int source, int last_queue);
      this.source = source;
      this.last_queue = last_queue;
      for (int o = 0; o < PORTS; o++) begin
        count[o] = BUFFER_SLOTS;
        waited[o] = 0;
      end
    endfunction

    function void add(xbar_cell item, longint last_cycle);
      queue[item.dest].push_back(item);
      joined[item.dest].push_back(last_cycle + 2);
    endfunction

    function void credit_back(int dest, longint last_beat);
      returns[dest].push_back(last_beat + 2);
    endfunction

    function bit idle();
      for (int o = 0; o < PORTS; o++) begin
        if (queue[o].size() > 0) return 0;
      end
      return 1;
    endfunction

    function xbar_cell step(longint now);
      bit eligible [PORTS];
      int found = 0;
      xbar_cell item = null;

      for (int o = 0; o < PORTS; o++) begin
        while (returns[o].size() > 0 && returns[o][0] <= now) begin
          void'(returns[o].pop_front());
          count[o]++;
        end
        eligible[o] = queue[o].size() > 0 && joined[o][0] <= now && count[o] > 0;
        if (eligible[o]) found++;
      end

      if (now >= next_take && found > 0) begin
        for (int k = 1; k <= PORTS; k++) begin
          int o = (last_queue + k) % PORTS;
          if (eligible[o]) begin
            last_queue = o;
            count[o]--;
            waited[o] = 0;
            next_take = now + BEATS;
            void'(joined[o].pop_front());
            item = queue[o].pop_front();
            taken[longint'(item.source) * 64'h100_0000 + longint'(item.serial)] = now;
            takes++;
            if (found > 1) choices++;
            break;
          end
        end
      end

      for (int o = 0; o < PORTS; o++) begin
        if ((item == null || o != last_queue) && queue[o].size() > 0 && joined[o][0] <= now && count[o] == 0) begin
          waited[o]++;
          if (waited[o] >= CREDIT_WAIT_LIMIT - 8) lost = 1;
        end
      end
      return item;
    endfunction
  endclass

endpackage
