`timescale 1ns/1ps

module xbar_tb;

  import xbar_pkg::*;
  import xbar_tb_pkg::*;
  import xbar_linecard_pkg::*;
  import xbar_ref_model_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_HOLD = 40.0;      // 4 pclk periods, the specification's minimum
  localparam int CELL_AGE_LIMIT = 2000;
  localparam int ERROR_STOP = 200;
  localparam int LATENCY = 9;                 // last rx beat in cycle n, first tx beat in cycle n + 9

  // CLOCKS AND RESETS
  realtime clk_period = 1.0;
  realtime pclk_phase = 0.0;              // first rising edge of pclk, in absolute time
  bit pclk_stop = 0;
  bit pclk_stopped = 0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;                     // both resets are held from power-up
  logic presetn = 1'b0;

  // PLANE PORTS
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_soc = '0;
  logic [PORTS*DEST_W-1:0] rx_dest = '0;
  logic [PORTS*DATA_W-1:0] rx_data = '0;
  logic [PORTS-1:0] rx_credit;
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_soc;
  logic [PORTS*DATA_W-1:0] tx_data;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  xbar_plane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .rx_valid  (rx_valid),
    .rx_soc    (rx_soc),
    .rx_dest   (rx_dest),
    .rx_data   (rx_data),
    .rx_credit (rx_credit),
    .tx_valid  (tx_valid),
    .tx_soc    (tx_soc),
    .tx_data   (tx_data),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  xbar_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .rst_n   (rst_n),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // BENCH STATE
  string test_name = "sustained";
  int unsigned seed = 1;
  int unsigned seeds = 1;                 // seeds run one after another, from seed on
  int unsigned first_seed = 1;
  bit debug = 0;
  longint watchdog_cycles = 60000;
  longint test_start = 0;
  xbar_ref_model model;
  xbar_linecard linecard [PORTS];

  // Reset tracking in clk edges and in time. Resets move only between clock edges.
  int edges_since_rise = 0;
  int edges_since_assert = 0;
  int edges_since_preset = 0;
  bit reset_seen = 0;
  realtime core_fall_time = -1;
  realtime core_rise_time = -1;
  realtime release_time = -1;
  realtime apb_rise_time = -1;
  realtime silence_end = 0;
  bit pending_clear_seen = 0;

  // rx stimulus during a core reset
  bit garbage_in_reset = 0;
  int first_action [PORTS] = '{default: 0};  // 1 stray, 2 cell without credit, 3 SOC then 7 beats

  // Link credits
  bit [7:0] credit_allowed = 8'hFF;
  int pulse_count [PORTS] = '{default: 0};
  longint pulse_first [PORTS] = '{default: 0};
  longint pulse_last [PORTS] = '{default: 0};
  bit pulse_gap [PORTS] = '{default: 0};

  // Egress monitor
  bit out_busy [PORTS] = '{default: 0};
  int out_beat [PORTS] = '{default: 0};
  logic [CELL_W-1:0] out_cell [PORTS];
  longint out_start [PORTS] = '{default: 0};

  // Measurement window
  longint window_start = -1;
  longint window_end = -1;
  int window_cells [PORTS] = '{default: 0};
  int window_idle [PORTS] = '{default: 0};
  int window_from [PORTS] = '{default: 0};
  int latency_low = 0;
  int latency_high = 0;
  int latency_cells = 0;
  bit side_done = 0;                // a forked access sequence has finished

  // Held cells of the starvation run, by source and serial, with the bound of each. A held cell
  // must leave within the 64-cycle credit wait, a turn of the reservation that another member
  // holds, one turn of the output over its buffers to free a slot, a cell time on the input's
  // spine, the path to the output and two turns behind the buffer's other cell. Because a
  // reservation goes to the lowest waiting input as soon as the last one ends, a higher member of
  // a starved group may also wait out the reservations of the members below it, one turn more for
  // each.
  localparam int WAIT_LIMIT = 64;
  localparam int TURN = BUFFERS * BEATS;
  localparam int STARVE_BOUND = WAIT_LIMIT + TURN + TURN + BEATS + 16 + 2 * TURN;
  int watched [longint];
  int held_waiting [PORTS] = '{default: 0};
  int watched_count = 0;
  longint watched_worst = 0;
  longint flow_start [PORTS][PORTS];

  // Order models and pacing
  xbar_output_order arbiter_order [PORTS];
  bit arbiter_check = 0;
  bit arbiter_failed [PORTS] = '{default: 0};
  int last_served [PORTS] = '{default: BUFFERS - 1};
  bit pacing = 0;
  int outstanding [BUFFERS][PORTS];
  longint start_key [PORTS] = '{default: -1};
  xbar_input_order rotation;
  bit rotation_hot [PORTS] = '{default: 0};
  longint rotation_due [longint];
  int last_pick [PORTS] = '{default: PORTS - 1};

  // SOC flood of the drop counter run
  bit [PORTS-1:0] flooding = '0;
  bit [PORTS-1:0] flood_beat = '0;    // the beat driven last cycle is a flood SOC

  // CLOCKS
  // pclk starts once its phase is drawn, so that no edge of it meets an edge of clk.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Asked to stop, pclk stays low from the time of its next rising edge until the phase drawn next.
  initial begin
    wait (pclk_phase > 0.0);
    forever begin
      #(pclk_phase - $realtime);
      pclk_stopped = 0;
      while (!pclk_stop || pclk) begin
        pclk = ~pclk;
        #(PCLK_PERIOD / 2.0);
      end
      pclk_stopped = 1;
      wait (!pclk_stop);
    end
  end

  // The delay to the first edge is rounded to the 1 ps time precision, so the phase is rounded the
  // same way. Where the delay rounds down, the edge arithmetic would otherwise take every edge for
  // the one before it.
  function automatic realtime draw_pclk_phase(realtime start);
    realtime phase = 0.5 * clk_period + clk_period * (0.35 + 0.3 * real'($urandom_range(1000)) / 1000.0);
    void'($value$plusargs("pclk_phase_ns=%f", phase));
    return $floor((start + phase) * 1000.0 + 0.5) / 1000.0;
  endfunction

  // PCLK EDGE ARITHMETIC
  function automatic longint pclk_index(realtime at);
    return longint'($floor((at - pclk_phase) / PCLK_PERIOD + 1.0e-6));
  endfunction

  // pclk rising edges in (from, to]
  function automatic int pclk_edges(realtime from, realtime to);
    if (from < 0 || to <= from) begin
      return 0;
    end
    return int'(pclk_index(to) - pclk_index(from));
  endfunction

  function automatic realtime pclk_edge_after(realtime at, int count);
    return pclk_phase + PCLK_PERIOD * real'(pclk_index(at) + count);
  endfunction

  function automatic bit near_pclk_edge(realtime at);
    realtime offset = at - pclk_edge_after(at, 0);
    return offset < 0.05 || offset > PCLK_PERIOD - 0.05;
  endfunction

  // RESET EVENTS
  // Resets move only through these, so the bookkeeping is done before any process sees the edge.
  task automatic set_rst_n(logic value);
    if (value === rst_n && reset_seen) begin
      return;
    end
    if (!value) begin
      reset_seen = 1;
      core_resets++;
      core_fall_time = $realtime;
      release_time = -1;
      pending_clear_seen = 0;
      model.core_reset();
      credit_watch_start();
      for (int i = 0; i < PORTS; i++) begin
        linecard[i].link_reset();
        out_busy[i] = 0;
        last_served[i] = BUFFERS - 1;
        last_pick[i] = PORTS - 1;
      end
    end else begin
      core_rise_time = $realtime;
      if (presetn) begin
        reset_released();
      end
    end
    rst_n = value;
  endtask

  task automatic set_presetn(logic value);
    if (value === presetn && apb_resets > 0) begin
      return;
    end
    if (!value) begin
      apb_resets++;
      release_time = -1;
      pending_clear_seen = 0;
      model.enable_reg = 8'hFF;
      model.disarm_all();
      credit_allowed = 8'hFF;
    end else begin
      apb_rise_time = $realtime;
      if (rst_n) begin
        reset_released();
      end
    end
    presetn = value;
  endtask

  // The core pays no credit before the pclk side is out of reset and has seen CORE_RESET clear,
  // two pclk edges after the later release.
  function automatic void reset_released();
    release_time = $realtime;
    silence_end = pclk_edge_after(release_time, 2);
  endfunction

  function automatic bit credit_silent();
    if (!rst_n) return 1;
    if (!presetn) return edges_since_preset >= 4;
    return $realtime < silence_end;
  endfunction

  // APB SIDE CHECKS
  always @(posedge pclk) begin
    if (!presetn && reset_seen && pready !== 1'b0) begin
      fail($sformatf("pready is %b while presetn is low", pready));
    end
    if (pclk_edge_after($realtime, 0) < $realtime - 0.0001 || pclk_edge_after($realtime, 0) > $realtime + 0.0001) begin
      fail($sformatf("bench: pclk edge at %0.4f ns, which the edge arithmetic puts at %0.4f ns", $realtime,
                     pclk_edge_after($realtime, 0)));
    end
  end

  // CYCLE LOOP
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      edges_since_rise = 0;
      edges_since_assert++;
    end else begin
      edges_since_rise++;
      edges_since_assert = 0;
    end
    edges_since_preset = presetn ? 0 : edges_since_preset + 1;

    check_credits();
    check_egress();
    check_order();
    take_rx();
    model.check_credits_due();
    if (cycle % 64 == 0) begin
      check_ages();
    end
    drive_rx();
    model.tick();

    if (cycle - test_start >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (error_count >= ERROR_STOP) begin
      finish_run();
    end
  end

  // LINK CREDIT PULSES
  task automatic check_credits();
    if (!reset_seen) begin
      return;
    end
    if ($isunknown(rx_credit)) begin
      fail($sformatf("rx_credit is %b", rx_credit));
      return;
    end
    if (!rst_n) begin
      if (rx_credit != 0) begin
        fail($sformatf("rx_credit is %b while rst_n is low", rx_credit));
      end
      return;
    end
    for (int i = 0; i < PORTS; i++) begin
      if (rx_credit[i]) begin
        if (credit_silent()) begin
          fail($sformatf("rx_credit[%0d] pulsed before the configuration reached the core", i));
        end else if (!credit_allowed[i]) begin
          fail($sformatf("rx_credit[%0d] pulsed while input %0d is disabled", i, i));
        end
        model.credit_pulse(i);
        linecard[i].credit(cycle);
        if (pulse_count[i] == 0) begin
          pulse_first[i] = cycle;
        end else if (pulse_count[i] < CELL_SLOTS && cycle != pulse_last[i] + 1) begin
          pulse_gap[i] = 1;
        end
        pulse_last[i] = cycle;
        pulse_count[i]++;
      end
    end
  endtask

  // EGRESS
  task automatic check_egress();
    if (!reset_seen) begin
      return;
    end
    for (int o = 0; o < PORTS; o++) begin
      start_key[o] = -1;
    end
    for (int o = 0; o < PORTS; o++) begin
      if (!rst_n || edges_since_rise < 5) begin
        out_busy[o] = 0;
        if ((!rst_n && edges_since_assert >= 4) || (rst_n && edges_since_rise >= 1)) begin
          if (tx_valid[o] !== 1'b0) begin
            fail($sformatf("tx_valid[%0d] is %b while the core is in reset", o, tx_valid[o]));
          end
        end
      end else begin
        monitor_output(o);
      end
    end
  endtask

  task automatic monitor_output(int o);
    logic valid = tx_valid[o];
    logic start = tx_soc[o];
    logic [DATA_W-1:0] data = tx_data[o*DATA_W +: DATA_W];

    if ($isunknown(valid)) begin
      fail($sformatf("tx_valid[%0d] is %b", o, valid));
      return;
    end
    if (in_window() && !valid) begin
      window_idle[o]++;
    end
    if (!valid) begin
      if (out_busy[o]) begin
        fail($sformatf("output %0d dropped tx_valid after %0d beats of a cell", o, out_beat[o]));
        out_busy[o] = 0;
      end
      return;
    end
    if ($isunknown(start) || $isunknown(data)) begin
      fail($sformatf("output %0d beat has tx_soc %b data %h", o, start, data));
    end
    if (!out_busy[o]) begin
      if (start !== 1'b1) begin
        fail($sformatf("output %0d has a beat without SOC outside a cell", o));
      end else begin
        start_cell(o, data);
      end
    end else if (start !== 1'b0) begin
      fail($sformatf("output %0d has an SOC after %0d beats of a cell", o, out_beat[o]));
      start_cell(o, data);
    end else begin
      out_cell[o][out_beat[o]*DATA_W +: DATA_W] = data;
      out_beat[o]++;
      if (out_beat[o] == BEATS) begin
        finish_cell(o);
      end
    end
  endtask

  function automatic bit in_window();
    return cycle - 1 >= window_start && cycle - 1 < window_end;
  endfunction

  task automatic start_cell(int o, logic [DATA_W-1:0] data);
    out_busy[o] = 1;
    out_beat[o] = 1;
    out_cell[o][DATA_W-1:0] = data;
    out_start[o] = cycle - 1;
    if (in_window()) begin
      window_cells[o]++;
    end
    model.tx_start(o, data);
    if (data[63:60] == TAG_MARK) begin
      int source = int'(data[58:56]);
      start_key[o] = cell_key(source, int'(data[55:32]));
      last_served[o] = source / INPUTS_PER_BUFFER;
      if (rotation != null && source == rotation.source && !rotation.lost) begin
        check_rotation_start(o, start_key[o]);
      end
    end
  endtask

  task automatic finish_cell(int o);
    xbar_cell item;
    out_busy[o] = 0;
    item = model.tx_cell(o, out_cell[o]);
    if (item != null && pacing) begin
      outstanding[item.source / INPUTS_PER_BUFFER][o]--;
    end
    if (item != null && rotation != null && item.source == rotation.source) begin
      rotation.credit_back(o, cycle - 1);
    end
    if (item != null) begin
      int latency = int'(out_start[o] - item.last_cycle);
      latency_cells++;
      if (latency_cells == 1 || latency < latency_low) latency_low = latency;
      if (latency_cells == 1 || latency > latency_high) latency_high = latency;
      if (out_start[o] >= window_start && out_start[o] < window_end) begin
        window_from[item.source]++;
      end
      // A held cell is timed from when it can have reached the head of its VOQ, which is no
      // later than 8 cycles before the flow's previous cell started on tx
      if (watched.exists(cell_key(item.source, item.serial))) begin
        int waited = int'(out_start[o] - (item.last_cycle > flow_start[item.source][o] - BEATS ?
                                          item.last_cycle : flow_start[item.source][o] - BEATS));
        int bound = watched[cell_key(item.source, item.serial)];
        watched.delete(cell_key(item.source, item.serial));
        held_waiting[item.source]--;
        watched_count++;
        if (waited > watched_worst) watched_worst = waited;
        if (waited > bound) begin
          fail($sformatf("starve: %s waited %0d cycles, bound %0d", item.name(), waited, bound));
        end
      end
      flow_start[item.source][o] = out_start[o];
    end
  endtask

  function automatic longint cell_key(int source, int unsigned serial);
    return longint'(source) * 64'h100_0000 + longint'(serial);
  endfunction

  function automatic void watch_cell(xbar_cell item, int bound = STARVE_BOUND);
    watched[cell_key(item.source, item.serial)] = bound;
    held_waiting[item.source]++;
  endfunction

  // ORDER CHECKS
  // Cells as they finish on rx
  function automatic void cell_sent(xbar_cell item);
    if (item.stray || item.length != BEATS) begin
      return;
    end
    if (arbiter_check) begin
      arbiter_order[item.dest].add(item, item.last_cycle);
    end
    if (rotation != null && item.source == rotation.source) begin
      rotation.add(item, item.last_cycle);
    end
  endfunction

  task automatic check_order();
    xbar_cell item;
    longint expected;
    longint late [$];
    if (arbiter_check) begin
      for (int o = 0; o < PORTS; o++) begin
        item = arbiter_order[o].step(cycle - 1);
        expected = item == null ? -1 : cell_key(item.source, item.serial);
        if (expected != start_key[o] && !arbiter_failed[o]) begin
          fail($sformatf("output %0d started %s, the arbiter's turn was %s", o,
                         start_key[o] < 0 ? "no cell" : key_name(start_key[o]),
                         item == null ? "no cell" : item.name()));
          arbiter_failed[o] = 1;
        end
      end
    end

    if (rotation != null && !rotation.lost) begin
      item = rotation.step(cycle - 1);
      if (item != null && !rotation_hot[item.dest]) begin
        rotation_due[cell_key(item.source, item.serial)] = cycle - 1 + 7;
      end
      late.delete();
      foreach (rotation_due[key]) begin
        if (rotation_due[key] <= cycle - 1) late.push_back(key);
      end
      foreach (late[k]) begin
        fail($sformatf("input %0d took %s in cycle %0d, but it did not start on tx 7 cycles later",
                       rotation.source, key_name(late[k]), rotation_due[late[k]] - 7));
        rotation_due.delete(late[k]);
      end
    end
  endtask

  // Start of a cell of the watched input
  function automatic void check_rotation_start(int o, longint key);
    if (!rotation.taken.exists(key)) begin
      fail($sformatf("output %0d started %s before its turn at input %0d", o, key_name(key), rotation.source));
    end else if (rotation_due.exists(key)) begin
      if (rotation_due[key] != cycle - 1) begin
        fail($sformatf("output %0d started %s in cycle %0d, expected %0d", o, key_name(key), cycle - 1,
                       rotation_due[key]));
      end
      rotation_due.delete(key);
    end else if (cycle - 1 < rotation.taken[key] + 7) begin
      fail($sformatf("output %0d started %s %0d cycles after its turn", o, key_name(key),
                     cycle - 1 - rotation.taken[key]));
    end
  endfunction

  function automatic string key_name(longint key);
    return $sformatf("cell %0d.%0d", key / 64'h100_0000, key % 64'h100_0000);
  endfunction

  // INGRESS
  task automatic take_rx();
    if (!reset_seen || !rst_n || edges_since_rise < 5) begin
      return;
    end
    for (int i = 0; i < PORTS; i++) begin
      if (rx_valid[i] && flood_beat[i]) begin
        model.flood_soc(i);
      end else if (rx_valid[i]) begin
        model.rx_beat(i, rx_soc[i], rx_dest[i*DEST_W +: DEST_W], rx_data[i*DATA_W +: DATA_W],
                      credit_silent() || !credit_allowed[i]);
      end
    end
  endtask

  // Beats driven here are sampled at the next edge, so edges_since_rise of 4 drives the beat that
  // the core sees first after a reset.
  task automatic drive_rx();
    xbar_cell in_progress;
    bit was_idle;
    for (int i = 0; i < PORTS; i++) begin
      bit valid;
      bit start;
      logic [DEST_W-1:0] dest;
      logic [DATA_W-1:0] data;
      flood_beat[i] = 0;
      if (!reset_seen || !rst_n || edges_since_rise <= 3) begin
        valid = garbage_in_reset ? 1'($urandom()) : 1'b0;
        start = 1'($urandom());
        dest = DEST_W'($urandom());
        data = random_word();
        if (rst_n && edges_since_rise == 3 && first_action[i] == 3) begin
          valid = 1;
          start = 1;
        end
      end else if (flooding[i] && !linecard[i].busy()) begin
        valid = linecard[i].spend_credit(cycle);
        start = 1;
        dest = DEST_W'(i);
        data = 64'(cycle);
        flood_beat[i] = valid;
      end else begin
        // The handle is compared through a bit, because Verilator got the comparison wrong here
        in_progress = linecard[i].current;
        was_idle = linecard[i].current == null;
        if (pacing && was_idle) begin
          linecard[i].pause = linecard[i].queue.size() > 0 &&
                              outstanding[i / INPUTS_PER_BUFFER][linecard[i].queue[0].dest] >= BUFFER_SLOTS;
        end
        linecard[i].drive(cycle, valid, start, dest, data);
        if (pacing && was_idle && linecard[i].current != null) begin
          outstanding[i / INPUTS_PER_BUFFER][linecard[i].current.dest]++;
        end
        if (!was_idle && linecard[i].current == null) begin
          cell_sent(in_progress);
        end
      end
      rx_valid[i] <= valid;
      rx_soc[i] <= start;
      rx_dest[i*DEST_W +: DEST_W] <= dest;
      rx_data[i*DATA_W +: DATA_W] <= data;
    end
  endtask

  task automatic check_ages();
    xbar_cell oldest = model.oldest_expected();
    if (oldest == null) begin
      return;
    end
    if (cycle - oldest.last_cycle > CELL_AGE_LIMIT) begin
      fail($sformatf("%s has waited %0d cycles in the plane", oldest.name(), cycle - oldest.last_cycle));
      finish_run();
    end
  endtask

  // RUN END
  task automatic finish_run();
    if (seeds > 1) begin
      $display("test %s seeds %0d to %0d: %0d cycles, %0d cells delivered, %0d errors", test_name,
               first_seed, seed, cycle, model.delivered, error_count);
    end else begin
      $display("test %s seed %0d: %0d cycles, %0d cells delivered, %0d errors", test_name, seed, cycle,
               model.delivered, error_count);
    end
    if (bound_checks) begin
      $display("reservations: %0d taken, a head at the limit waited at most %0d cycles behind %0d other inputs' reservations, %0d cycles in all, %0d waits reached the limit in the cycle of their grant",
               reservations_taken, wait_behind_worst, reservations_ahead_worst, wait_behind_limit, limit_at_grant);
      if (loop_shortest >= 0) begin
        $display("credit loop: %0d cycles at the shortest from a freed slot to beat 0 of the next cell written into it",
                 loop_shortest);
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // APB ACCESS
  task automatic status_expectation(output status_e core_flag, output status_e pending_flag);
    int core_edges = pclk_edges(core_rise_time, apb.first_time);
    int release_edges = pclk_edges(release_time, apb.first_time);
    core_flag = STATUS_EITHER;
    pending_flag = STATUS_EITHER;
    if (apb.first_core_resets != core_resets) begin
      return;
    end
    if (!apb.first_rst_n && !apb.complete_rst_n) begin
      core_flag = STATUS_HIGH;
      pending_flag = STATUS_HIGH;
      return;
    end
    if (!apb.first_rst_n || !apb.complete_rst_n) begin
      return;
    end
    // The flag is a pclk register, and a read shows its value after the setup edge
    if (near_pclk_edge(core_rise_time)) begin
      if (core_edges >= 3) core_flag = STATUS_LOW;
    end else if (core_edges == 1) begin
      core_flag = STATUS_HIGH;
    end else if (core_edges >= 2) begin
      core_flag = STATUS_LOW;
    end
    if (release_time >= 0 && release_time < apb.first_time) begin
      if (release_edges <= 3) begin
        pending_flag = STATUS_HIGH;
      end else if (release_edges >= 11 || pending_clear_seen) begin
        pending_flag = STATUS_LOW;
      end
    end
  endtask

  // The pclk side leaves reset two pclk edges after presetn rises, so a transfer may have its
  // setup phase sampled from the third edge on.
  task automatic wait_apb_ready();
    while (presetn !== 1'b1 || (apb_rise_time >= 0 && pclk_edges(apb_rise_time, $realtime) < 2)) @(posedge pclk);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    status_e core_flag;
    status_e pending_flag;
    wait_apb_ready();
    apb.transfer(0, addr, 0, 0, data, error);
    if (apb.abandoned || apb.first_apb_resets != apb.complete_apb_resets) begin
      return;
    end
    if (apb.waits != 0) begin
      fail($sformatf("read of %s took %0d wait states (setup sampled at pclk edge %0d after presetn rose, %0d after rst_n rose)",
                     model.register_name(addr), apb.waits, pclk_edges(apb_rise_time, apb.first_time),
                     pclk_edges(core_rise_time, apb.first_time)));
    end
    status_expectation(core_flag, pending_flag);
    model.check_read(addr, data, error, core_flag, pending_flag);
    if (addr == ADDR_STATUS && data[1] === 1'b0 && release_time >= 0 && release_time < apb.first_time) begin
      pending_clear_seen = 1;
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobes,
                           output logic error);
    logic [31:0] data;
    bit core_write = model.core_side(addr);
    bit [7:0] old_enable = model.enable_reg;
    bit [7:0] new_enable = strobes[0] ? value[7:0] : old_enable;
    int release_edges;
    bit recent_rise;

    wait_apb_ready();
    if (addr == ADDR_INPUT_ENABLE) begin
      credit_allowed = old_enable | new_enable;
    end
    if (addr == ADDR_SNAPSHOT) begin
      model.snapshot_begin(cycle);
    end
    apb.transfer(1, addr, value, strobes, data, error);
    if (apb.abandoned || apb.first_apb_resets != apb.complete_apb_resets) begin
      if (addr == ADDR_SNAPSHOT) begin
        model.snapshot_lost();
      end
      return;
    end
    if (!core_write) begin
      model.check_write(addr, error, data);
      if (apb.waits != 0) begin
        fail($sformatf("write to %s took %0d wait states", model.register_name(addr), apb.waits));
      end
      return;
    end

    if (data !== 0) begin
      fail($sformatf("write to %s: prdata %h, expected 0", model.register_name(addr), data));
    end
    recent_rise = apb.first_rst_n && pclk_edges(core_rise_time, apb.first_time) <= 2;
    if (!apb.first_rst_n) begin
      if (error !== 1'b1 || apb.waits != 0) begin
        fail($sformatf("write to %s in core reset: pslverr %b after %0d wait states, expected 1 at once",
                       model.register_name(addr), error, apb.waits));
      end
    end else if (error === 1'b1) begin
      if (recent_rise) begin
        if (apb.waits != 0) begin
          fail($sformatf("write to %s failed after %0d wait states", model.register_name(addr), apb.waits));
        end
      end else if (apb.first_core_resets == core_resets) begin
        fail($sformatf("write to %s failed with no core reset", model.register_name(addr)));
      end else if (pclk_edges(core_fall_time, apb.complete_time) > 3) begin
        fail($sformatf("write to %s aborted %0d pclk edges after rst_n asserted", model.register_name(addr),
                       pclk_edges(core_fall_time, apb.complete_time)));
      end
    end else if (error !== 1'b0) begin
      fail($sformatf("write to %s: pslverr %b", model.register_name(addr), error));
    end else if (apb.first_core_resets != core_resets && core_fall_time < apb.complete_time - PCLK_PERIOD) begin
      fail($sformatf("write to %s completed without error although rst_n asserted %0d pclk edges before its last access cycle",
                     model.register_name(addr), pclk_edges(core_fall_time, apb.complete_time) - 1));
    end else begin
      int limit = 10;
      release_edges = pclk_edges(release_time, apb.first_time);
      if (release_time >= 0 && release_edges < 11) begin
        limit += 11 - release_edges;
      end
      if (pclk_edges(apb.first_time, apb.complete_time) > limit) begin
        fail($sformatf("write to %s took %0d pclk cycles, limit %0d", model.register_name(addr),
                       pclk_edges(apb.first_time, apb.complete_time), limit));
      end
    end

    // A presetn after the completion has already put the pclk copy back to 0xFF
    if (addr == ADDR_INPUT_ENABLE) begin
      if (apb_resets == apb.complete_apb_resets) begin
        if (error === 1'b0) begin
          model.enable_reg = new_enable;
        end
        credit_allowed = model.enable_reg;
      end
    end else if (error === 1'b0) begin
      model.snapshot_done(apb.first_cycle, apb.complete_cycle);
    end else begin
      model.snapshot_lost();
    end
  endtask

  task automatic set_enable(bit [7:0] value);
    logic error;
    apb_write(ADDR_INPUT_ENABLE, {24'($urandom()), value}, 4'b0001 | 4'($urandom()), error);
  endtask

  task automatic snapshot();
    logic error;
    apb_write(ADDR_SNAPSHOT, $urandom(), 4'($urandom()), error);
  endtask

  task automatic read_register(logic [11:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic read_snapshot();
    read_register(ADDR_ERROR);
    for (int i = 0; i < PORTS; i++) begin
      read_register(ADDR_ACCEPTED + 12'(4 * i));
      read_register(ADDR_DROPPED + 12'(4 * i));
      read_register(ADDR_SENT + 12'(4 * i));
    end
  endtask

  task automatic wait_config();
    logic [31:0] data;
    for (int k = 0; k < 40; k++) begin
      apb_read(ADDR_STATUS, data);
      if (!apb.abandoned && data[1] === 1'b0) begin
        return;
      end
    end
    fail("STATUS.CONFIG_PENDING never cleared");
  endtask

  // RESETS
  task automatic align_clk();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic pulse_reset(bit core, bit apb_side);
    if (core) set_rst_n(1'b0);
    if (apb_side) set_presetn(1'b0);
    #(RESET_HOLD);
    if (core) set_rst_n(1'b1);
    if (apb_side) set_presetn(1'b1);
  endtask

  task automatic credit_watch_start();
    for (int i = 0; i < PORTS; i++) begin
      pulse_count[i] = 0;
      pulse_gap[i] = 0;
      pulse_first[i] = -1;
    end
  endtask

  // After a core reset every enabled input pays its 8 credits on 8 consecutive cycles, all
  // starting together once the configuration lands, and a disabled input pays none.
  task automatic check_reset_credits(bit [7:0] enabled, bit exact);
    longint first = -1;
    for (int i = 0; i < PORTS; i++) begin
      if (!enabled[i]) begin
        if (pulse_count[i] != 0) begin
          fail($sformatf("disabled input %0d received %0d credits after reset", i, pulse_count[i]));
        end
        continue;
      end
      if (pulse_count[i] < CELL_SLOTS || (exact && pulse_count[i] != CELL_SLOTS)) begin
        fail($sformatf("input %0d received %0d credits after reset, expected 8", i, pulse_count[i]));
      end else if (pulse_gap[i]) begin
        fail($sformatf("input %0d did not receive its 8 reset credits on consecutive cycles", i));
      end else if (first >= 0 && pulse_first[i] != first) begin
        fail($sformatf("input %0d started its reset credits in cycle %0d, the inputs before it in %0d", i,
                       pulse_first[i], first));
      end
      if (first < 0) begin
        first = pulse_first[i];
      end
    end
  endtask

  task automatic power_up();
    align_clk();
    credit_watch_start();
    pulse_reset(1, 1);
    wait_config();
    wait_cycles(16);
    check_reset_credits(8'hFF, 1);
    arm_all();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic arm_all();
    for (int i = 0; i < PORTS; i++) begin
      if (model.enable_reg[i]) begin
        model.arm(i);
      end
    end
  endtask

  // TRAFFIC HELPERS
  function automatic bit linecards_busy();
    for (int i = 0; i < PORTS; i++) begin
      if (linecard[i].busy()) return 1;
    end
    return 0;
  endfunction

  function automatic bit outputs_busy();
    for (int o = 0; o < PORTS; o++) begin
      if (out_busy[o]) return 1;
    end
    return 0;
  endfunction

  task automatic drain(int limit);
    longint start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (!linecards_busy() && model.idle() && !outputs_busy()) begin
        return;
      end
    end
    fail($sformatf("plane not empty %0d cycles after traffic: %0d cells expected, linecards %s", limit,
                   model.expected_count(), linecards_busy() ? "busy" : "idle"));
  endtask

  // Waits out cells that may have been dropped for lack of a slot, then takes them as dropped
  task automatic drain_uncertain(int limit);
    longint start = cycle;
    longint quiet = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (linecards_busy() || outputs_busy() || tx_valid != 0) begin
        quiet = cycle;
      end
      if (cycle - quiet > 300) begin
        break;
      end
    end
    model.resolve_idle();
    drain(10);
  endtask

  // Once idle, each enabled linecard holds exactly 8 credits less those lost to overruns
  task automatic idle_credit_check();
    wait_cycles(24);
    for (int i = 0; i < PORTS; i++) begin
      if (!model.enable_reg[i]) continue;
      model.settle_unprotected(i);
      if (model.link_held[i] != CELL_SLOTS - model.known_drops[i]) begin
        fail($sformatf("linecard %0d holds %0d credits at idle, expected %0d", i, model.link_held[i],
                       CELL_SLOTS - model.known_drops[i]));
      end
      if (linecard[i].held != model.link_held[i]) begin
        fail($sformatf("bench: linecard %0d counts %0d credits, model %0d", i, linecard[i].held, model.link_held[i]));
      end
      model.arm(i);
    end
  endtask

  task automatic set_turnaround(int low, int high);
    for (int i = 0; i < PORTS; i++) begin
      linecard[i].turnaround = low + int'($urandom_range(high - low));
    end
  endtask

  task automatic open_window(longint start, longint length);
    window_start = start;
    window_end = start + length;
    for (int o = 0; o < PORTS; o++) begin
      window_cells[o] = 0;
      window_idle[o] = 0;
      window_from[o] = 0;
    end
  endtask

  function automatic real lowest_rate();
    real lowest = 1.0e9;
    for (int o = 0; o < PORTS; o++) begin
      real rate = window_cells[o] * 1000.0 / real'(window_end - window_start);
      if (rate < lowest) lowest = rate;
    end
    return lowest;
  endfunction

  function automatic real highest_rate();
    real highest = 0.0;
    for (int o = 0; o < PORTS; o++) begin
      real rate = window_cells[o] * 1000.0 / real'(window_end - window_start);
      if (rate > highest) highest = rate;
    end
    return highest;
  endfunction

  function automatic real mean_rate();
    int cells = 0;
    for (int o = 0; o < PORTS; o++) begin
      cells += window_cells[o];
    end
    return cells * 1000.0 / real'(PORTS * (window_end - window_start));
  endfunction

  // Snapshot taken at idle, with every register read and compared
  task automatic idle_snapshot();
    wait_cycles(20);
    snapshot();
    read_snapshot();
  endtask

  // SUSTAINED AND POWER VIRUS
  // Every linecard sends back to back at the longest turnaround that the throughput figures
  // assume, and input i's k-th cell goes to output (i + k) mod 8.
  task automatic test_sustained(bit toggle);
    int warmup = 1000;
    int window = toggle ? 3000 : 10000;
    int cells = (warmup + window) / BEATS + 24;
    real rate;

    model.match_by_data = toggle;
    power_up();
    if (toggle) begin
      model.disarm_all();
    end
    for (int i = 0; i < PORTS; i++) begin
      linecard[i].turnaround = 32;
      for (int k = 0; k < cells; k++) begin
        if (toggle) begin
          void'(linecard[i].add_toggle_cell((i + k) % PORTS));
        end else begin
          void'(linecard[i].add_cell((i + k) % PORTS));
        end
      end
    end
    open_window(cycle + 1 + warmup, window);
    while (cycle < window_end) @(posedge clk);

    rate = lowest_rate();
    for (int o = 0; o < PORTS; o++) begin
      $display("output %0d: %0d cells in %0d cycles", o, window_cells[o], window);
    end
    if (toggle) begin
      $display("power virus: lowest output %0.1f cells per 1000 cycles", rate);
    end else begin
      $display("FIGURE output_cells_per_kcycle %0.1f", rate);
      if (rate < 125.0) begin
        fail($sformatf("sustained throughput %0.1f cells per 1000 cycles, below 125.0", rate));
      end
    end
    drain(3000);
    idle_credit_check();
    idle_snapshot();
  endtask

  // RANDOM DESTINATIONS AT FULL LINE RATE
  task automatic test_random();
    int warmup = 1000;
    int window = 5000;
    int cells = (warmup + window) / BEATS + 24;

    power_up();
    set_turnaround(1, 32);
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < cells; k++) begin
        void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
      end
    end
    open_window(cycle + 1 + warmup, window);
    fork
      begin
        wait_cycles(warmup + window / 2);
        snapshot();
        read_snapshot();
        side_done = 1;
      end
    join_none
    while (cycle < window_end) @(posedge clk);
    for (int o = 0; o < PORTS; o++) begin
      $display("random destinations: output %0d %0.1f cells per 1000 cycles, %0d idle cycles in %0d", o,
               window_cells[o] * 1000.0 / window, window_idle[o], window);
    end
    $display("random destinations: outputs %0.1f to %0.1f, mean %0.1f cells per 1000 cycles", lowest_rate(),
             highest_rate(), mean_rate());
    $display("FIGURE random_output_cells_per_kcycle %0.1f", mean_rate());
    while (!side_done) @(posedge clk);
    drain(3000);
    idle_credit_check();
    idle_snapshot();
  endtask

  // RANDOM DESTINATIONS AT THE PAYLOAD RATE
  task automatic test_payload();
    int offer_cycles = 4000;
    longint last_offer;
    int offered;

    power_up();
    set_turnaround(1, 32);
    for (int i = 0; i < PORTS; i++) begin
      linecard[i].gap_percent = 3;
    end
    fork
      begin
        wait_cycles(offer_cycles / 2);
        snapshot();
        read_snapshot();
        side_done = 1;
      end
    join_none
    for (int t = 0; t < offer_cycles / BEATS; t++) begin
      for (int i = 0; i < PORTS; i++) begin
        if ($urandom_range(63) < 50) begin
          void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
          offered++;
        end
      end
      wait_cycles(BEATS);
    end
    last_offer = cycle;
    $display("payload rate: %0d cells offered in %0d cycles", offered, offer_cycles);
    while (cycle < last_offer + 1000) begin
      @(posedge clk);
      if (!linecards_busy() && model.idle() && !outputs_busy()) break;
    end
    if (linecards_busy() || !model.idle() || outputs_busy()) begin
      fail($sformatf("plane not empty 1000 cycles after the last offer, %0d cells still expected",
                     model.expected_count()));
    end
    while (!side_done) @(posedge clk);
    drain(3000);
    idle_credit_check();
    idle_snapshot();
  endtask

  // PROTOCOL ERRORS
  task automatic test_errors();
    int target;
    int hot;
    int lost;

    power_up();
    set_turnaround(1, 8);

    // broken cells and stray beats on every input
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 10; k++) begin
        xbar_cell item = linecard[i].add_cell($urandom_range(PORTS - 1));
        item.idle_before = $urandom_range(3);
        if (k % 3 == 1) begin
          item = linecard[i].add_broken($urandom_range(PORTS - 1), 1 + (i + k) % 7);
          item.idle_before = $urandom_range(2);
        end else if (k % 3 == 2) begin
          item = linecard[i].add_stray(1 + $urandom_range(2));
          item.idle_before = $urandom_range(2);
        end
      end
      void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
    end
    drain(3000);
    idle_credit_check();
    idle_snapshot();

    // eight broken cells in a row, then good traffic
    target = $urandom_range(PORTS - 1);
    for (int k = 0; k < 8; k++) begin
      void'(linecard[target].add_broken($urandom_range(PORTS - 1), 1 + $urandom_range(6)));
    end
    for (int k = 0; k < 8; k++) begin
      void'(linecard[target].add_cell($urandom_range(PORTS - 1)));
    end
    drain(2000);
    idle_credit_check();
    idle_snapshot();

    // cells without credit into a congested output until the input's SRAM overflows
    target = $urandom_range(PORTS - 1);
    hot = $urandom_range(PORTS - 1);
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (i == target) begin
          void'(linecard[i].add_rogue(hot));
          void'(linecard[i].add_rogue(hot));
          void'(linecard[i].add_rogue(hot));
        end else begin
          void'(linecard[i].add_cell(hot));
        end
      end
    end
    drain_uncertain(6000);
    lost = model.known_drops[target];
    $display("overrun: input %0d lost %0d of 48 cells sent without credit", target, lost);
    if (lost == 0) begin
      fail($sformatf("input %0d never overran its 8 slots", target));
    end
    idle_credit_check();
    idle_snapshot();

    // the linecard writes off the lost credits, and good traffic follows
    linecard[target].write_off(lost);
    model.link_held[target] += lost;
    model.known_drops[target] = 0;
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 16; k++) begin
        void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
      end
    end
    drain(3000);
    idle_credit_check();
    idle_snapshot();
  endtask

  // INPUT ENABLE
  task automatic congest(int hot, int except, int count);
    for (int i = 0; i < PORTS; i++) begin
      if (i != except) begin
        for (int k = 0; k < count; k++) begin
          void'(linecard[i].add_cell(hot));
        end
      end
    end
  endtask

  task automatic wait_sent(int port);
    while (linecard[port].busy()) @(posedge clk);
  endtask

  task automatic test_enable();
    int hot = $urandom_range(PORTS - 1);
    int target;
    int owed;
    logic [31:0] data;

    power_up();
    set_turnaround(1, 4);

    // disabled while it holds 8 credits, the linecard spends them and gets none back until enabled
    target = $urandom_range(PORTS - 1);
    model.armed[target] = 0;
    set_enable(~(8'h01 << target));
    congest(hot, target, 10);
    for (int k = 0; k < CELL_SLOTS; k++) begin
      void'(linecard[target].add_cell(hot));
    end
    drain(3000);
    if (model.link_held[target] != 0) begin
      fail($sformatf("disabled input %0d holds %0d credits, expected 0", target, model.link_held[target]));
    end
    credit_watch_start();
    set_enable(8'hFF);
    wait_cycles(30);
    if (pulse_count[target] != CELL_SLOTS || pulse_gap[target]) begin
      fail($sformatf("input %0d received %0d credits on enable, expected 8 on consecutive cycles", target,
                     pulse_count[target]));
    end
    idle_credit_check();

    // out of credits with its cells queued behind a congested output, then disabled
    target = (target + 1 + $urandom_range(PORTS - 2)) % PORTS;
    model.armed[target] = 0;
    congest(hot, target, 10);
    for (int k = 0; k < CELL_SLOTS; k++) begin
      void'(linecard[target].add_cell(hot));
    end
    wait_sent(target);
    set_enable(~(8'h01 << target));
    drain(3000);
    owed = CELL_SLOTS - model.link_held[target];
    $display("enable: input %0d disabled with %0d credits owed", target, owed);
    credit_watch_start();
    set_enable(8'hFF);
    wait_cycles(30);
    if (pulse_count[target] != owed || pulse_gap[target]) begin
      fail($sformatf("input %0d received %0d credits on enable, expected the %0d owed", target,
                     pulse_count[target], owed));
    end
    idle_credit_check();

    // the same with presetn pulsed alone while the cells are still queued
    model.armed[target] = 0;
    congest(hot, target, 10);
    for (int k = 0; k < CELL_SLOTS; k++) begin
      void'(linecard[target].add_cell(hot));
    end
    wait_sent(target);
    set_enable(~(8'h01 << target));
    wait_cycles(40);
    model.disarm_all();
    align_clk();
    pulse_reset(0, 1);
    wait_config();
    read_register(ADDR_INPUT_ENABLE);
    drain(3000);
    idle_credit_check();

    // a broken cell dropped around the cycle of a grant on the same input
    target = $urandom_range(PORTS - 1);
    for (int offset = 0; offset < 24; offset++) begin
      int partner = target ^ 1;
      xbar_cell item;
      for (int k = 0; k < 4; k++) begin
        void'(linecard[partner].add_cell(hot));
      end
      void'(linecard[target].add_cell(hot));
      void'(linecard[target].add_cell(hot));
      item = linecard[target].add_broken(hot, 1);
      item.idle_before = offset;
      void'(linecard[target].add_cell(hot));
      void'(linecard[target].add_cell(hot));
      drain(1000);
      idle_credit_check();
    end
    idle_snapshot();
  endtask

  // RESETS
  task automatic random_phase();
    realtime phases [5] = '{0.15, 0.25, 0.45, 0.7, 0.85};
    @(posedge clk);
    #(clk_period * phases[$urandom_range(4)]);
  endtask

  task automatic start_traffic(int count);
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < count; k++) begin
        void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
      end
    end
  endtask

  // The first beat the core sees after a reset, placed ahead of the linecard's queue
  task automatic plan_first_beats();
    for (int i = 0; i < PORTS; i++) begin
      xbar_cell item;
      first_action[i] = $urandom_range(3);
      case (first_action[i])
        1: begin
          item = new(i, 0, 0);
          item.stray = 1;
          item.length = 1;
          linecard[i].queue.push_front(item);
        end
        2: begin
          item = new(i, $urandom_range(PORTS - 1), linecard[i].next_sequence++);
          item.rogue = 1;
          linecard[i].queue.push_front(item);
        end
        3: begin
          item = new(i, 0, 0);
          item.stray = 1;
          item.length = 7;
          linecard[i].queue.push_front(item);
        end
        default: ;
      endcase
    end
  endtask

  task automatic first_access_after(bit apb_side, output bit wrote);
    logic [31:0] data;
    logic error;
    int choice = $urandom_range(2);
    wrote = 0;
    if (apb_side) begin
      wait (presetn === 1'b1);
    end else begin
      wait (rst_n === 1'b1);
    end
    repeat (2) @(posedge pclk);
    case (choice)
      0: apb_read(ADDR_INPUT_ENABLE, data);
      1: apb_read(ADDR_STATUS, data);
      default: begin
        apb_write(ADDR_INPUT_ENABLE, 32'($urandom()) | 32'h1, 4'b0001, error);
        wrote = 1;
      end
    endcase
  endtask

  task automatic test_resets();
    int kind;
    bit core;
    bit apb_side;
    bit wrote;
    logic [31:0] data;
    logic error;

    // traffic on the ports while both resets are held from power-up, from whatever state the plane starts in
    garbage_in_reset = 1;
    wait_cycles(5 + $urandom_range(60));
    random_phase();
    $display("resets: traffic in reset from the start state until %0.3f ns", $realtime);
    credit_watch_start();
    pulse_reset(1, 1);
    wait_config();
    wait_cycles(16);
    check_reset_credits(8'hFF, 1);
    arm_all();

    for (int iteration = 0; iteration < 12; iteration++) begin
      kind = (iteration + $urandom_range(1)) % 4;
      core = kind != 1;
      apb_side = kind != 0;
      set_turnaround(1, 16);
      start_traffic(6 + $urandom_range(10));
      wait_cycles(40 + $urandom_range(200));
      model.disarm_all();
      random_phase();
      credit_watch_start();
      fork
        begin
          if (kind == 3) begin
            realtime lead = 5.0 + $urandom_range(30);
            bit core_first = $urandom_range(1);
            if (core_first) set_rst_n(1'b0); else set_presetn(1'b0);
            if (core_first) plan_first_beats();
            #(lead);
            if (core_first) set_presetn(1'b0); else set_rst_n(1'b0);
            if (!core_first) plan_first_beats();
            #(RESET_HOLD - lead);
            if (core_first) set_rst_n(1'b1); else set_presetn(1'b1);
            #(lead);
            if (core_first) set_presetn(1'b1); else set_rst_n(1'b1);
          end else begin
            if (core) set_rst_n(1'b0);
            if (apb_side) set_presetn(1'b0);
            if (core) plan_first_beats();
            #(RESET_HOLD);
            if (core) set_rst_n(1'b1);
            if (apb_side) set_presetn(1'b1);
          end
        end
        begin
          // an access while only rst_n is low
          if (kind == 0) begin
            @(posedge pclk);
            if (iteration % 2 == 0) begin
              apb_read(ADDR_STATUS, data);
            end else begin
              apb_write(ADDR_INPUT_ENABLE, 32'h0F, 4'b0001, error);
            end
          end
        end
      join
      first_access_after(apb_side, wrote);
      wait_config();
      wait_cycles(16);
      if (debug) $display("resets iteration %0d kind %0d wrote %0d enable %h: input 0 pulses %0d from %0d to %0d",
        iteration, kind, wrote, model.enable_reg, pulse_count[0], pulse_first[0], pulse_last[0]);
      if (core && !wrote) begin
        check_reset_credits(model.enable_reg, 0);
      end
      for (int i = 0; i < PORTS; i++) begin
        first_action[i] = 0;
      end
      read_register(ADDR_INPUT_ENABLE);
      if (model.enable_reg != 8'hFF) begin
        set_enable(8'hFF);
      end
      drain(3000);
      idle_credit_check();
      if (iteration % 4 == 3) begin
        idle_snapshot();
      end
    end

    // rst_n during each beat of a cell
    for (int position = 0; position < BEATS; position++) begin
      int source = $urandom_range(PORTS - 1);
      xbar_cell item = linecard[source].add_cell($urandom_range(PORTS - 1));
      start_traffic(2);
      while (!(linecard[source].current == item && linecard[source].beat == position + 1) &&
             !(position == BEATS - 1 && item.last_cycle > 0)) begin
        @(posedge clk);
      end
      model.disarm_all();
      #(clk_period / 4.0);
      pulse_reset(1, 0);
      wait_config();
      wait_cycles(16);
      check_reset_credits(model.enable_reg, 0);
      drain(2000);
      idle_credit_check();
    end
    idle_snapshot();
  endtask

  // RESETS ACROSS A CLOCK CROSSING
  task automatic crossing_case(int kind, bit snapshot_write, int offset);
    bit [7:0] target = 8'($urandom()) & ~(8'h01 << $urandom_range(PORTS - 1));
    int probe_input = $urandom_range(PORTS - 1);
    int probe_output = $urandom_range(PORTS - 1);
    bit [7:0] previous;
    bit abandoned;
    logic error;

    if (snapshot_write) begin
      snapshot();
      read_register(ADDR_ERROR);
      read_register(ADDR_ACCEPTED + 12'(4 * probe_input));
      read_register(ADDR_SENT + 12'(4 * probe_output));
      void'(linecard[probe_input].add_cell(probe_output));
      void'(linecard[probe_input].add_stray(1));
      drain(500);
      wait_cycles(10);
    end

    model.disarm_all();
    credit_watch_start();
    fork
      begin
        if (snapshot_write) begin
          apb_write(ADDR_SNAPSHOT, $urandom(), 4'($urandom()), error);
        end else begin
          apb_write(ADDR_INPUT_ENABLE, {24'($urandom()), target}, 4'b0001, error);
        end
        abandoned = apb.abandoned;
      end
      begin
        @(negedge pclk);
        repeat (offset) @(posedge clk);
        #(clk_period / 4.0);
        pulse_reset(kind != 1, kind != 0);
      end
    join
    wait_config();
    wait_cycles(16);
    previous = model.enable_reg;
    if (debug) $display("crossing kind %0d snapshot %0d offset %0d: pslverr %b abandoned %0d enable %h target %h counts %0d %0d %0d",
      kind, snapshot_write, offset, error, abandoned, model.enable_reg, target, pulse_count[0], pulse_count[1], pulse_count[2]);
    read_register(ADDR_INPUT_ENABLE);
    if (kind != 1) begin
      check_reset_credits(model.enable_reg, 1);
    end else begin
      check_reset_credits(8'h00, 1);
    end

    if (snapshot_write) begin
      read_register(ADDR_ERROR);
      read_register(ADDR_ACCEPTED + 12'(4 * probe_input));
      read_register(ADDR_SENT + 12'(4 * probe_output));
      snapshot();
      read_register(ADDR_ERROR);
      read_register(ADDR_ACCEPTED + 12'(4 * probe_input));
      read_register(ADDR_SENT + 12'(4 * probe_output));
    end else if (abandoned) begin
      apb_write(ADDR_INPUT_ENABLE, {24'b0, target}, 4'b0001, error);
      read_register(ADDR_INPUT_ENABLE);
    end

    if (model.enable_reg != 8'hFF) begin
      enable_all_and_check();
    end
    idle_credit_check();
  endtask

  // An input enabled again pays exactly what it owes, on consecutive cycles
  task automatic enable_all_and_check();
    bit [7:0] previous = model.enable_reg;
    int owed [PORTS];
    for (int i = 0; i < PORTS; i++) begin
      owed[i] = CELL_SLOTS - model.known_drops[i] - model.link_held[i];
    end
    credit_watch_start();
    set_enable(8'hFF);
    wait_cycles(20);
    for (int i = 0; i < PORTS; i++) begin
      if (!previous[i] && (pulse_count[i] != owed[i] || pulse_gap[i])) begin
        fail($sformatf("input %0d received %0d credits when enabled, expected the %0d owed on consecutive cycles", i,
                       pulse_count[i], owed[i]));
      end
    end
  endtask

  task automatic test_crossing();
    int span [2];
    int step;
    logic error;

    power_up();
    set_turnaround(1, 2);

    // transfer lengths without a reset set the sweep
    apb_write(ADDR_INPUT_ENABLE, 32'hFF, 4'b0001, error);
    span[0] = int'(apb.complete_cycle - apb.first_cycle) + 16;
    apb_write(ADDR_SNAPSHOT, 0, 4'b1111, error);
    span[1] = int'(apb.complete_cycle - apb.first_cycle) + 16;
    read_snapshot();
    $display("crossing: configuration write %0d cycles, snapshot %0d cycles", span[0] - 16, span[1] - 16);

    for (int transfer = 0; transfer < 2; transfer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        step = kind == 0 ? 1 : (kind == 1 ? 4 : 9);
        for (int offset = 0; offset <= span[transfer]; offset += step) begin
          crossing_case(kind, transfer == 1, offset + (step > 1 ? $urandom_range(step - 1) : 0));
        end
      end
    end
    idle_snapshot();
  endtask

  // VOQ ROTATION
  // One input sends to every output while each input of the other groups streams to one of the
  // hot outputs, so the input's VOQs for those outputs wait for credits and the others fill
  // behind them. There are half as many hot outputs as groups (two at 2 inputs per buffer, one at
  // 4), so that the input's cells for a hot output come at nine tenths of what its buffer gets
  // there and its VOQ choice has more than one candidate. Cells of the input to the other outputs
  // cross idle tiles, so they must start on tx exactly 7 cycles after the scheduler's turn for
  // them.
  localparam int HOT_OUTPUTS = BUFFERS / 2;

  task automatic rotation_phase(int source);
    int hot [HOT_OUTPUTS];
    int cold [$];
    longint start = cycle;

    hot[0] = $urandom_range(PORTS - 1);
    if (HOT_OUTPUTS > 1) begin
      hot[HOT_OUTPUTS - 1] = (hot[0] + 1 + $urandom_range(PORTS - 2)) % PORTS;
    end
    for (int o = 0; o < PORTS; o++) begin
      rotation_hot[o] = o == hot[0] || o == hot[HOT_OUTPUTS - 1];
      if (!rotation_hot[o]) cold.push_back(o);
    end
    rotation = new(source, last_pick[source]);
    for (int i = 0; i < PORTS; i++) begin
      if (i / INPUTS_PER_BUFFER != source / INPUTS_PER_BUFFER) begin
        repeat (16) void'(linecard[i].add_cell(hot[i % HOT_OUTPUTS]));
        last_pick[i] = hot[i % HOT_OUTPUTS];
      end
    end
    for (int k = 0; k < 48; k++) begin
      if (k < 6) begin
        void'(linecard[source].add_cell(hot[k % HOT_OUTPUTS]));
      end else begin
        void'(linecard[source].add_cell($urandom_range(99) < 45 ? hot[$urandom_range(HOT_OUTPUTS - 1)]
                                                                  : cold[$urandom_range(cold.size() - 1)]));
      end
    end
    while ((linecard[source].busy() || !rotation.idle() || rotation_due.size() > 0) && cycle - start < 3000)
    begin
      @(posedge clk);
    end
    drain(3000);
    if (rotation.lost) begin
      $display("single: input %0d VOQ order left unchecked after a head waited long enough to reserve", source);
    end else if (!rotation.idle()) begin
      fail($sformatf("input %0d: cells never taken", source));
    end
    $display("single: input %0d took %0d cells, %0d of them from two or more VOQs", source, rotation.takes,
             rotation.choices);
    last_pick[source] = rotation.last_queue;
    rotation = null;
  endtask

  // SINGLE STREAM
  task automatic test_single();
    int source;
    int dest;
    int cells;
    real rate;
    real cycles_per_cell;

    power_up();
    set_turnaround(1, 1);
    for (int source = 0; source < PORTS; source++) begin
      rotation_phase(source);
    end

    // end-to-end latency on an idle plane for every input and output
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        latency_cells = 0;
        void'(linecard[i].add_cell(o));
        drain(100);
        if (latency_cells != 1 || latency_low != LATENCY) begin
          fail($sformatf("input %0d to output %0d: first tx beat %0d cycles after the last rx beat, expected %0d",
                         i, o, latency_low, LATENCY));
        end
      end
    end
    $display("single: end-to-end latency %0d cycles on every path", LATENCY);

    // one input to one output at full line rate
    for (int stream = 0; stream < 2; stream++) begin
      source = $urandom_range(PORTS - 1);
      dest = $urandom_range(PORTS - 1);
      latency_cells = 0;
      for (int k = 0; k < 180; k++) begin
        void'(linecard[source].add_cell(dest));
      end
      open_window(cycle + 200, 1200);
      while (cycle < window_end) @(posedge clk);
      cells = window_cells[dest];
      rate = cells * 1000.0 / real'(window_end - window_start);
      cycles_per_cell = real'(window_end - window_start) / real'(cells);
      $display("single: input %0d to output %0d at %0.1f cells per 1000 cycles, first cell %0d cycles end to end",
               source, dest, rate, latency_low);
      if (rate >= 125.0) begin
        $display("single: credit loop at most %0d cycles", 2 * BEATS - LATENCY);
      end else begin
        $display("single: credit loop about %0.1f cycles", 2.0 * cycles_per_cell - LATENCY);
      end
      if (rate < 125.0) begin
        fail($sformatf("single stream %0d to %0d runs at %0.1f cells per 1000 cycles, expected 125.0", source, dest, rate));
      end
      if (2.0 * cycles_per_cell - LATENCY > 13.0) begin
        fail($sformatf("single stream implies a credit loop of %0.1f cycles, above 13", 2.0 * cycles_per_cell - LATENCY));
      end
      if (latency_low != LATENCY) begin
        fail($sformatf("first cell of the stream took %0d cycles end to end, expected %0d", latency_low, LATENCY));
      end
      drain(2000);
      idle_credit_check();
    end
  endtask

  // ARBITER ORDER
  // Rounds of one or two cells per input to three outputs, started within a few cycles of each
  // other, so that several buffers meet at an arbiter after idle gaps of every length. A cell
  // starts on rx only while its group holds a crosspoint credit for it, so every scheduler takes
  // each cell as soon as it joins its VOQ and the order at each output follows from rx alone.
  task automatic arbiter_rounds(int rounds);
    int outputs [$];
    xbar_cell item;
    bit clean;

    for (int o = 0; o < PORTS; o++) begin
      arbiter_order[o] = new();
      arbiter_order[o].last_buffer = last_served[o];
      outputs.push_back(o);
      for (int g = 0; g < BUFFERS; g++) begin
        outstanding[g][o] = 0;
      end
    end
    pacing = 1;
    arbiter_check = 1;
    for (int round = 0; round < rounds; round++) begin
      outputs.shuffle();
      for (int i = 0; i < PORTS; i++) begin
        repeat (1 + $urandom_range(1)) begin
          item = linecard[i].add_cell(outputs[$urandom_range(2)]);
          item.idle_before = $urandom_range(3);
        end
      end
      while (linecards_busy()) @(posedge clk);
      wait_cycles($urandom_range(12));
    end
    drain(1000);
    clean = 1;
    for (int o = 0; o < PORTS; o++) begin
      clean &= arbiter_order[o].idle() && !arbiter_failed[o];
    end
    $display("hotspot: arbiter order over %0d rounds %s", rounds, clean ? "as predicted" : "broken");
    arbiter_check = 0;
    pacing = 0;
    for (int i = 0; i < PORTS; i++) begin
      linecard[i].pause = 0;
    end
  endtask

  // HOT SPOT
  // All inputs send to one output, starting with every input's first cell in the same cycle.
  // Each input must get between half and one and a half times its fair eighth of the output.
  task automatic test_hotspot();
    int hot = $urandom_range(PORTS - 1);
    int total;
    real share;

    power_up();
    set_turnaround(1, 4);
    arbiter_rounds(60);
    idle_credit_check();
    set_turnaround(1, 32);
    for (int i = 0; i < PORTS; i++) begin
      for (int k = 0; k < 64; k++) begin
        void'(linecard[i].add_cell(hot));
      end
    end
    open_window(cycle + 600, 3200);
    while (cycle < window_end) @(posedge clk);
    total = window_cells[hot];
    share = real'(total) / PORTS;
    $display("hotspot: output %0d delivered %0.1f cells per 1000 cycles", hot, total * 1000.0 / 3200.0);
    for (int i = 0; i < PORTS; i++) begin
      $display("hotspot: input %0d got %0d of %0d cells", i, window_from[i], total);
      if (window_from[i] < 0.5 * share || window_from[i] > 1.5 * share) begin
        fail($sformatf("hotspot: input %0d got %0d cells, fair share %0.1f", i, window_from[i], share));
      end
    end
    if (total * 1000.0 / 3200.0 < 125.0) begin
      fail($sformatf("hot output %0d ran below line rate", hot));
    end
    drain(4000);
    idle_credit_check();
    idle_snapshot();
  endtask

  // REGISTERS
  task automatic write_and_check(logic [11:0] addr, bit also_read);
    logic error;
    logic [31:0] data;
    if (also_read) begin
      apb_read(addr, data);
    end
    apb_write(addr, $urandom(), 4'($urandom()), error);
  endtask

  task automatic probe_enables();
    bit [7:0] enabled = model.enable_reg;
    int held [PORTS];
    for (int i = 0; i < PORTS; i++) begin
      held[i] = model.link_held[i];
      if (held[i] > 0) begin
        void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
      end
    end
    drain(500);
    wait_cycles(20);
    for (int i = 0; i < PORTS; i++) begin
      int expected = (enabled[i] || held[i] == 0) ? held[i] : held[i] - 1;
      if (model.link_held[i] != expected) begin
        fail($sformatf("input %0d holds %0d credits after a probe cell with enable %b, expected %0d", i,
                       model.link_held[i], enabled[i], expected));
      end
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] first;
    logic error;
    logic [11:0] addr;
    bit stray_first;
    bit stray_second;

    // STATUS and core-side writes while only rst_n is low
    align_clk();
    credit_watch_start();
    set_rst_n(1'b0);
    set_presetn(1'b0);
    #(RESET_HOLD);
    set_presetn(1'b1);
    repeat (2) @(posedge pclk);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_ID, data);
    apb_read(ADDR_INPUT_ENABLE, data);
    apb_write(ADDR_INPUT_ENABLE, 32'h0000_0055, 4'b1111, error);
    apb_write(ADDR_SNAPSHOT, 32'h0, 4'b1111, error);
    apb_read(ADDR_INPUT_ENABLE, data);
    align_clk();
    set_rst_n(1'b1);
    wait_config();
    wait_cycles(16);
    check_reset_credits(8'hFF, 1);
    arm_all();

    // CORE_RESET in the first read after rst_n rises
    for (int step = 0; step < 10; step++) begin
      model.disarm_all();
      align_clk();
      credit_watch_start();
      set_rst_n(1'b0);
      #(RESET_HOLD + step * clk_period);
      set_rst_n(1'b1);
      apb_read(ADDR_STATUS, data);
      wait_config();
      wait_cycles(16);
      check_reset_credits(model.enable_reg, 1);
      arm_all();
    end

    // reset values
    apb_read(ADDR_ID, data);
    apb_read(ADDR_INPUT_ENABLE, data);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_SNAPSHOT, data);
    idle_snapshot();

    // unmapped addresses and writes to read-only registers
    for (int word = 0; word < 128; word++) begin
      addr = 12'(4 * word);
      if (!model.mapped(addr) || model.read_only(addr)) begin
        write_and_check(addr, !model.mapped(addr));
      end
    end
    for (int k = 0; k < 24; k++) begin
      write_and_check(12'h200 + 12'($urandom_range(12'hDFF)), 1);
    end
    for (int k = 0; k < 16; k++) begin
      addr = 12'($urandom_range(12'h15F)) | 12'(1 + $urandom_range(2));
      write_and_check(addr, 1);
    end
    read_snapshot();

    // INPUT_ENABLE with byte strobes, checked at the ports
    for (int k = 0; k < 6; k++) begin
      logic [3:0] strobes = 4'($urandom());
      if (k == 0) strobes[0] = 1'b0;
      if (k == 1) strobes = 4'b0001;
      apb_write(ADDR_INPUT_ENABLE, $urandom(), strobes, error);
      apb_read(ADDR_INPUT_ENABLE, data);
      model.disarm_all();
      probe_enables();
      set_enable(8'hFF);
      wait_cycles(20);
      idle_credit_check();
    end

    // counters survive a snapshot and sticky errors clear
    for (int i = 0; i < PORTS; i++) begin
      xbar_cell item;
      void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
      void'(linecard[i].add_broken($urandom_range(PORTS - 1), 1 + $urandom_range(6)));
      void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
      item = linecard[i].add_stray(1);
    end
    drain(1000);
    idle_snapshot();
    idle_snapshot();

    // an event swept across a snapshot lands in exactly one of two snapshots
    for (int offset = 0; offset < 60; offset += 2) begin
      xbar_cell item;
      fork
        snapshot();
        begin
          item = linecard[6].add_stray(1);
          item.idle_before = offset;
          item = linecard[7].add_cell($urandom_range(PORTS - 1));
          item.idle_before = offset > 7 ? offset - 7 : 0;
        end
      join
      apb_read(ADDR_ERROR, first);
      read_register(ADDR_ACCEPTED + 12'(4 * 7));
      drain(200);
      wait_cycles(10);
      snapshot();
      apb_read(ADDR_ERROR, data);
      read_register(ADDR_ACCEPTED + 12'(4 * 7));
      stray_first = first[16 + 6];
      stray_second = data[16 + 6];
      if (stray_first == stray_second) begin
        fail($sformatf("stray beat %0d cycles into a snapshot reported in %s", offset,
                       stray_first ? "both snapshots" : "neither snapshot"));
      end
    end
    idle_credit_check();
  endtask

  // STARVATION
  // One input (the victim) sends to the other outputs with one held cell for the hot output among
  // them, and every other input streams to the hot output. The victim keeps to a different output
  // in every cell time, so it asks for the hot output only in the cell time in which its held cell
  // arrives and its spine would otherwise idle. Without the reservation it is served only if its
  // group's counter gets a credit back in that cell time. The flood opens after one cell from the
  // victim's group has crossed the hot output, so that the output's arbiter serves the other
  // groups first and the returns to the victim's group fall at the same cycles in every round.
  // The victim starts 4 cycles after the flood, the middle of the delays (1 to 7 at either value
  // of INPUTS_PER_BUFFER) at which a victim without the reservation starved in every round. The
  // rounds visit every input with every output as the hot one.
  localparam int STARVE_PHASE = 4;

  task automatic starve_round(int hot, int victim);
    int sent = 0;
    xbar_cell item;

    void'(linecard[victim ^ 1].add_cell(hot));
    drain(200);
    for (int i = 0; i < PORTS; i++) begin
      if (i != victim) begin
        repeat (10) void'(linecard[i].add_cell(hot));
      end
    end
    for (int k = 0; k < 20; k++) begin
      item = linecard[victim].add_cell(victim_dest(hot, victim, sent++));
      if (k == 0) begin
        item.idle_before = STARVE_PHASE;
      end
      if (k == 6) begin
        watch_cell(linecard[victim].add_cell(hot));
      end
    end

    // The victim stays busy until its held cell leaves
    do begin
      @(posedge clk);
      if (held_waiting[victim] > 0 && linecard[victim].queue.size() < 2 && sent < 200) begin
        repeat (4) void'(linecard[victim].add_cell(victim_dest(hot, victim, sent++)));
      end
    end while (linecard[victim].busy() || held_waiting[victim] > 0);

    // The flood must be gone before the next round, or its cells block the next victim's other
    // outputs, and a victim with nothing else to send asks for the hot output in every cycle.
    drain(2000);
  endtask

  function automatic int victim_dest(int hot, int source, int index);
    return (hot + 1 + (index + source) % (PORTS - 1)) % PORTS;
  endfunction

  // STALE RESERVATION
  // Two other groups and the partner keep the hot output busy, so the victim's counter returns one
  // credit every 24 cycles and the partner takes it at once. The victim sends one cell to the hot
  // output and then keeps its spine busy on the next output. Its wait reaches the limit in the
  // cycle of its grant for one start offset in every 24, so the trials sweep a whole return
  // period. A reservation taken in that cycle would outlive the victim's last cell for the hot
  // output and hold the partner's cells for good. Only two groups flood, because with three the
  // period of 32 divides the 64-cycle wait and the aligned cell meets a return on arrival. At
  // four inputs per buffer only one other group exists, its period of 16 divides the wait in the
  // same way, and the case is reached only in the run built at two (the bound checks count it).
  task automatic reservation_trial(int hot, int victim, int offset);
    int group = victim / INPUTS_PER_BUFFER;
    xbar_cell item;

    for (int i = 0; i < PORTS; i++) begin
      if (i / INPUTS_PER_BUFFER != group && (i / INPUTS_PER_BUFFER - group + BUFFERS) % BUFFERS >= BUFFERS - 2) begin
        repeat (4) void'(linecard[i].add_cell(hot));
      end
    end
    repeat (9) watch_cell(linecard[victim ^ 1].add_cell(hot));
    item = linecard[victim].add_cell(hot);
    item.idle_before = offset;
    repeat (5) void'(linecard[victim].add_cell((hot + 1) % PORTS));
    drain(1000);
  endtask

  // GROUP STARVATION
  // The members of one group each hold one cell for the hot output among cells to the other
  // outputs, while every other input floods it. At two inputs per buffer that is the pair. At four
  // the highest member floods with the other group, so that the group's counter stays empty and
  // the three below it wait together. Each member starts lag cycles after the one below it, so its
  // wait can reach the limit while lower members hold the reservation, and it must reserve as soon
  // as theirs end, a turn of the output more for each. Each trial starts at the edge that starts a
  // cell on the hot output, which fixes the group's phase against the returned credits, and the
  // lags step by 3 to meet every phase of a cell time within three cell times.
  task automatic group_trials(int hot, int group);
    int low = group * INPUTS_PER_BUFFER;
    int high = low + (INPUTS_PER_BUFFER > 2 ? INPUTS_PER_BUFFER - 2 : INPUTS_PER_BUFFER - 1);
    int sent [PORTS] = '{default: 0};
    xbar_cell item;
    bit busy;

    for (int lag = 0; lag < 3 * BEATS; lag += 3) begin
      do begin
        group_flood(hot, group);
        @(posedge clk);
      end while (out_start[hot] != cycle - 1);
      for (int i = low; i <= high; i++) begin
        item = linecard[i].add_cell(victim_dest(hot, i, sent[i]++));
        item.idle_before = lag * (i - low);
        void'(linecard[i].add_cell(victim_dest(hot, i, sent[i]++)));
        watch_cell(linecard[i].add_cell(hot), STARVE_BOUND + (i - low) * TURN);
      end

      // Flood until every held cell leaves and the group is idle
      do begin
        group_flood(hot, group);
        busy = 0;
        for (int i = low; i <= high; i++) begin
          if (held_waiting[i] > 0 && linecard[i].queue.size() < 2) begin
            void'(linecard[i].add_cell(victim_dest(hot, i, sent[i]++)));
          end
          busy |= linecard[i].busy() || held_waiting[i] > 0;
        end
        @(posedge clk);
      end while (busy);
    end
    drain(1000);
  endtask

  function automatic void group_flood(int hot, int group);
    int low = group * INPUTS_PER_BUFFER;
    int high = low + (INPUTS_PER_BUFFER > 2 ? INPUTS_PER_BUFFER - 2 : INPUTS_PER_BUFFER - 1);
    for (int i = 0; i < PORTS; i++) begin
      if ((i < low || i > high) && linecard[i].queue.size() < 2) begin
        void'(linecard[i].add_cell(hot));
      end
    end
  endfunction

  task automatic test_starve();
    int held_cells;
    int stale_victims [4] = '{4, 1, 6, 3};
    int stale_outputs [4] = '{0, 5, 2, 7};
    int trial_inputs [3] = '{4, 0, 6};         // an input of each trial's group
    int trial_outputs [3] = '{2, 7, 4};

    power_up();
    set_turnaround(1, 4);
    for (int round = 0; round < PORTS * PORTS; round++) begin
      starve_round((5 + round + round / PORTS) % PORTS, round % PORTS);
    end
    drain(3000);
    foreach (stale_victims[k]) begin
      for (int offset = 0; offset < 24; offset++) begin
        reservation_trial(stale_outputs[k], stale_victims[k], offset);
      end
    end
    held_cells = watched_count;
    $display("starve: %0d held cells left after at most %0d cycles, bound %0d", held_cells, watched_worst,
             STARVE_BOUND);

    watched_count = 0;
    watched_worst = 0;
    foreach (trial_inputs[k]) begin
      group_trials(trial_outputs[k], trial_inputs[k] / INPUTS_PER_BUFFER);
    end
    $display("starve: %0d held cells of the group trials left after at most %0d cycles, bounds %0d to %0d", watched_count,
             watched_worst, STARVE_BOUND, STARVE_BOUND + (INPUTS_PER_BUFFER > 2 ? 2 : 1) * TURN);
    idle_credit_check();
    idle_snapshot();
  endtask

  // DROP COUNTERS
  // Every input sends a lone SOC in each cycle in which it holds a credit, so that each SOC breaks
  // the cell that the one before opened, until every drop counter has passed bit 27. The plane
  // counts at most one drop per input and cycle, so this takes over 2^27 cycles, far more than
  // the runs of the sign-off can give.
  task automatic test_drops();
    longint target = (64'd1 << 27) + 16;
    longint lowest;

    power_up();
    set_turnaround(1, 1);
    idle_snapshot();
    flooding = '1;
    do begin
      @(posedge clk);
      lowest = model.dropped[0];
      for (int i = 1; i < PORTS; i++) begin
        if (model.dropped[i] < lowest) lowest = model.dropped[i];
      end
    end while (lowest < target);
    flooding = '0;
    wait_cycles(2);
    model.flood_end();

    // the next SOC breaks the last open cell, and good cells follow
    for (int i = 0; i < PORTS; i++) begin
      void'(linecard[i].add_cell((i + 1) % PORTS));
      void'(linecard[i].add_cell($urandom_range(PORTS - 1)));
    end
    drain(1000);
    idle_credit_check();
    idle_snapshot();
    for (int i = 0; i < PORTS; i++) begin
      $display("drops: input %0d dropped %0d cells (0x%08h)", i, model.dropped[i], model.dropped[i]);
    end
  endtask

  // NEXT SEED
  // Both resets are asserted and pclk stops, so that the next seed starts as at power-up, at a time
  // on the clk grid and with a pclk phase of its own. The plane is idle at the end of every test.
  task automatic next_seed();
    realtime start;
    $display("test %s seed %0d: ends at cycle %0d, %0d errors so far", test_name, seed, cycle, error_count);
    align_clk();
    model.disarm_all();
    set_rst_n(1'b0);
    set_presetn(1'b0);
    pclk_stop = 1;
    wait (pclk_stopped);
    start = clk_period * $ceil($realtime / clk_period + 1.0);
    #(start - $realtime);
    garbage_in_reset = 0;
    seed++;
    void'($urandom(seed));
    pclk_phase = draw_pclk_phase(start);
    pclk_stop = 0;
    $display("test %s seed %0d: clk period %0.3f ns, first pclk edge at %0.3f ns", test_name, seed, clk_period,
             pclk_phase);
  endtask

  // COUNTER CARRIES
  // The seeding that make bench binds in sets every counter two events short of a carry into bit
  // 27 and then into bit 32, which traffic would need 2^27 drops to reach. Snapshots read the seeded
  // values, and again once a flood of lone SOCs, then cells to every output, have carried each
  // counter over. The run must fail where the seeding is not bound.
  task automatic seed_counters(logic [31:0] value);
    wait_cycles(4);
    counter_seed = value;
    counter_seed_request = 1;
    while (counter_seed_request) @(posedge clk);
    for (int i = 0; i < PORTS; i++) begin
      model.accepted[i] = value;
      model.dropped[i] = value;
      model.sent[i] = value;
    end
  endtask

  task automatic test_counters();
    logic [31:0] carries [2] = '{32'h0800_0000 - 2, 32'hFFFF_FFFF - 1};
    bit short;

    power_up();
    set_turnaround(1, 1);
    idle_snapshot();
    if (!counter_seeding) begin
      fail("the counter run needs the counter seeding that make bench binds into the plane");
      return;
    end
    foreach (carries[k]) begin
      seed_counters(carries[k]);
      idle_snapshot();
      flooding = '1;
      do begin
        @(posedge clk);
        short = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (32'(model.dropped[i] - carries[k]) < 8) short = 1;
        end
      end while (short);
      flooding = '0;
      wait_cycles(2);
      model.flood_end();
      for (int i = 0; i < PORTS; i++) begin
        for (int n = 0; n < 3; n++) begin
          void'(linecard[i].add_cell((i + n) % PORTS));
        end
      end
      drain(2000);
      idle_credit_check();
      idle_snapshot();
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    first_seed = seed;
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    pclk_phase = draw_pclk_phase(0.0);
    $display("test %s seed %0d: clk period %0.3f ns, first pclk edge at %0.3f ns", test_name, seed, clk_period,
             pclk_phase);
    model = new();
    for (int i = 0; i < PORTS; i++) begin
      linecard[i] = new(i);
    end

    // Cycle limits per run, about twice what each needs
    case (test_name)
      "sustained": watchdog_cycles = 30000;
      "crossing":  watchdog_cycles = 150000;
      "resets":    watchdog_cycles = 40000;
      "apb":       watchdog_cycles = 50000;
      "starve":    watchdog_cycles = 110000;
      "drops":     watchdog_cycles = (64'd1 << 27) + 100000;
      default:     watchdog_cycles = 20000;
    endcase

    if (seeds < 1) begin
      fail($sformatf("bench: +seeds=%0d runs no test", seeds));
    end
    for (int pass = 0; pass < seeds; pass++) begin
      if (pass > 0) begin
        next_seed();
      end
      test_start = cycle;
      case (test_name)
        "sustained": test_sustained(0);
        "virus":     test_sustained(1);
        "random":    test_random();
        "payload":   test_payload();
        "errors":    test_errors();
        "enable":    test_enable();
        "resets":    test_resets();
        "crossing":  test_crossing();
        "single":    test_single();
        "hotspot":   test_hotspot();
        "apb":       test_apb();
        "starve":    test_starve();
        "drops":     test_drops();
        "counters":  test_counters();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
