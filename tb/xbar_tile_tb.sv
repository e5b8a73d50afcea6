`timescale 1ns/1ps

module xbar_tile_tb;

  import xbar_pkg::*;
  import xbar_tb_pkg::*;

  localparam int CROSSING = 4;                // first beat on sp_* in cycle s, on out_* in cycle s + 4
  localparam int CROSSING_BOUND = 5;
  localparam int TOP_RESPONSE = 5;            // xp_credit in cycle c, next SOC on sp_* in cycle c + 5
  localparam realtime RESET_HOLD = 40.0;      // 4 pclk periods, the specification's minimum
  localparam int ERROR_STOP = 100;

  // CLOCK AND PORTS
  realtime clk_period = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PORT_W-1:0] tile_index = '0;
  logic [PORTS-1:0] sp_valid = '0;
  logic [PORTS-1:0] sp_soc = '0;
  logic [PORTS*DEST_W-1:0] sp_dest = '0;
  logic [PORTS*DATA_W-1:0] sp_data = '0;
  logic [BUFFERS-1:0] xp_credit;
  logic out_valid;
  logic out_soc;
  logic [DATA_W-1:0] out_data;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  xbar_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_index (tile_index),
    .sp_valid   (sp_valid),
    .sp_soc     (sp_soc),
    .sp_dest    (sp_dest),
    .sp_data    (sp_data),
    .xp_credit  (xp_credit),
    .out_valid  (out_valid),
    .out_soc    (out_soc),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // BENCH STATE
  string test_name = "latency";
  int unsigned seed = 1;
  longint watchdog_cycles = 20000;
  bit running = 0;                  // reset has acted and outputs are judged

  // The bench plays the top: one crosspoint counter per buffer, spent at each SOC for this tile
  int count [BUFFERS] = '{default: 0};
  longint returns [BUFFERS][$];
  int response = TOP_RESPONSE;

  // Spine sources
  xbar_cell queue [PORTS][$];
  xbar_cell sending [PORTS];
  int beat [PORTS] = '{default: 0};
  int unsigned serial [PORTS] = '{default: 0};

  // Expected cells per buffer, in slot allocation order
  xbar_cell expected [BUFFERS][$];

  // Output monitor
  bit out_busy = 0;
  int out_beat = 0;
  logic [CELL_W-1:0] out_cell;
  longint out_start = 0;
  longint last_out_end = -10;
  int delivered = 0;
  int gaps_in_streams = 0;
  int stream_cells = -1000000;      // counts cells of a measured stream, negative outside one
  int crossing_low = 1000;
  int crossing_high = 0;
  int credits_seen [BUFFERS] = '{default: 0};
  int cells_out [BUFFERS] = '{default: 0};
  int watch_buffer = -1;            // buffer whose next cell on out_* is noted
  longint watch_start = -1;

  // CYCLE LOOP
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      check_outputs();
    end
    drive_spine();
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (error_count >= ERROR_STOP) begin
      finish_run();
    end
  end

  task automatic check_outputs();
    if ($isunknown(xp_credit) || $isunknown(out_valid)) begin
      fail($sformatf("xp_credit %b out_valid %b", xp_credit, out_valid));
      return;
    end
    if (xp_credit !== credit_model()) begin
      fail($sformatf("xp_credit %b, model %b", xp_credit, credit_model()));
    end

    for (int g = 0; g < BUFFERS; g++) begin
      if (xp_credit[g]) begin
        credits_seen[g]++;
        if (count[g] + returns[g].size() >= BUFFER_SLOTS) begin
          fail($sformatf("xp_credit[%0d] pulsed with no slot of buffer %0d in use", g, g));
        end else begin
          returns[g].push_back(cycle - 1 + response);
        end
      end
    end

    if (!out_valid) begin
      if (out_busy) begin
        fail($sformatf("out_valid dropped after %0d beats of a cell", out_beat));
        out_busy = 0;
      end
      return;
    end
    if ($isunknown(out_soc) || $isunknown(out_data)) begin
      fail($sformatf("output beat has out_soc %b out_data %h", out_soc, out_data));
    end
    if (!out_busy) begin
      if (out_soc !== 1'b1) begin
        fail("output beat without SOC outside a cell");
        return;
      end
      out_busy = 1;
      out_beat = 0;
      out_start = cycle - 1;
      if (int'(out_data[58:56]) / INPUTS_PER_BUFFER == watch_buffer && watch_start < 0) begin
        watch_start = out_start;
      end
    end else if (out_soc !== 1'b0) begin
      fail($sformatf("output SOC after %0d beats of a cell", out_beat));
      out_beat = 0;
      out_start = cycle - 1;
    end
    out_cell[out_beat*DATA_W +: DATA_W] = out_data;
    out_beat++;
    if (out_beat == BEATS) begin
      out_busy = 0;
      finish_cell();
    end
  endtask

  // A slot is freed, and its buffer's credit pulses, in the cycle of its cell's last beat on out_*
  function automatic logic [BUFFERS-1:0] credit_model();
    logic [BUFFERS-1:0] due = '0;
    if (out_valid === 1'b1 && out_busy && out_beat == BEATS - 1) begin
      due[int'(out_cell[58:56]) / INPUTS_PER_BUFFER] = 1'b1;
    end
    return due;
  endfunction

  task automatic finish_cell();
    int source = int'(out_cell[58:56]);
    int group = source / INPUTS_PER_BUFFER;
    xbar_cell head;
    if (out_cell[63:60] != TAG_MARK) begin
      fail($sformatf("output cell without a tag, beat 0 %h", out_cell[63:0]));
      return;
    end
    if (expected[group].size() == 0) begin
      fail($sformatf("output delivered cell %0d.%0d, but buffer %0d holds nothing", source, out_cell[55:32], group));
      return;
    end
    head = expected[group].pop_front();
    if (head.data != out_cell) begin
      fail($sformatf("buffer %0d: output delivered cell %0d.%0d, expected %s", group, source, out_cell[55:32],
                     head.name()));
      return;
    end
    delivered++;
    cells_out[group]++;
    if (stream_cells > 0 && out_start != last_out_end + 1) begin
      gaps_in_streams++;
    end
    stream_cells++;
    last_out_end = out_start + BEATS - 1;
    begin
      int crossing = int'(out_start - head.last_cycle);
      if (crossing < crossing_low) crossing_low = crossing;
      if (crossing > crossing_high) crossing_high = crossing;
    end
  endtask

  // SPINE DRIVE
  // Cells for this tile start only on a crosspoint credit. Two inputs of one group may start in
  // one cycle, and the lower input then takes the earlier slot.
  task automatic drive_spine();
    for (int g = 0; g < BUFFERS; g++) begin
      while (returns[g].size() > 0 && returns[g][0] <= cycle) begin
        void'(returns[g].pop_front());
        count[g]++;
      end
    end
    for (int j = 0; j < PORTS; j++) begin
      bit valid = 0;
      bit start = 0;
      logic [DEST_W-1:0] dest = DEST_W'($urandom());
      logic [DATA_W-1:0] data = random_word();
      if (sending[j] == null && queue[j].size() > 0 && running) begin
        xbar_cell next = queue[j][0];
        int group = j / INPUTS_PER_BUFFER;
        try_start(j, next, group);
      end
      if (sending[j] != null) begin
        valid = 1;
        start = beat[j] == 0;
        dest = DEST_W'(sending[j].dest);
        data = sending[j].beat(beat[j]);
        beat[j]++;
        if (beat[j] == BEATS) begin
          sending[j] = null;
        end
      end
      sp_valid[j] <= valid;
      sp_soc[j] <= start;
      sp_dest[j*DEST_W +: DEST_W] <= dest;
      sp_data[j*DATA_W +: DATA_W] <= data;
    end
  endtask

  task automatic try_start(int j, xbar_cell next, int group);
    if (next.idle_before > 0) begin
      next.idle_before--;
      return;
    end
    if (next.dest == int'(tile_index)) begin
      if (count[group] == 0) begin
        return;
      end
      count[group]--;
      next.last_cycle = cycle;      // first beat on sp_* in this cycle
      expected[group].push_back(next);
    end
    sending[j] = queue[j].pop_front();
    beat[j] = 0;
  endtask

  function automatic xbar_cell add_cell(int source, int dest);
    xbar_cell item = new(source, dest, serial[source]);
    serial[source]++;
    queue[source].push_back(item);
    return item;
  endfunction

  function automatic bit busy();
    if (out_busy) return 1;
    for (int j = 0; j < PORTS; j++) begin
      if (sending[j] != null || queue[j].size() > 0) return 1;
    end
    for (int g = 0; g < BUFFERS; g++) begin
      if (expected[g].size() > 0) return 1;
    end
    return 0;
  endfunction

  task automatic drain(int limit);
    longint start = cycle;
    while (busy() && cycle - start < limit) @(posedge clk);
    if (busy()) begin
      fail($sformatf("tile not empty %0d cycles after traffic", limit));
    end
    repeat (TOP_RESPONSE + 16) @(posedge clk);
    for (int g = 0; g < BUFFERS; g++) begin
      if (count[g] != BUFFER_SLOTS || credits_seen[g] != cells_out[g]) begin
        fail($sformatf("buffer %0d: %0d credits back at idle after %0d cells, %0d pulses", g, count[g], cells_out[g],
                       credits_seen[g]));
      end
    end
  endtask

  task automatic finish_run();
    $display("tile test %s seed %0d: %0d cycles, %0d cells delivered, %0d errors", test_name, seed, cycle, delivered,
             error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // TESTS
  function automatic int other_dest();
    return (int'(tile_index) + 1 + $urandom_range(PORTS - 2)) % PORTS;
  endfunction

  // Isolated cells from every input, with cells for other tiles beside them
  task automatic test_latency();
    crossing_low = 1000;
    crossing_high = 0;
    for (int j = 0; j < PORTS; j++) begin
      xbar_cell item;
      for (int k = 0; k < PORTS; k++) begin
        if (k != j) void'(add_cell(k, other_dest()));
      end
      item = add_cell(j, int'(tile_index));
      drain(200);
    end
    $display("tile crossing %0d to %0d cycles, bound %0d", crossing_low, crossing_high, CROSSING_BOUND);
    if (crossing_high > CROSSING_BOUND) begin
      fail($sformatf("tile crossing %0d cycles, bound %0d", crossing_high, CROSSING_BOUND));
    end
    if (crossing_low != CROSSING || crossing_high != CROSSING) begin
      $display("tile crossing differs from the %0d cycles in the specification", CROSSING);
    end
  endtask

  // One input through one buffer, with the top answering each credit after 5 cycles
  task automatic test_loop();
    for (int stream = 0; stream < 3; stream++) begin
      int source = $urandom_range(PORTS - 1);
      int cells;
      for (int k = 0; k < 40; k++) begin
        void'(add_cell(source, int'(tile_index)));
      end
      gaps_in_streams = 0;
      stream_cells = 0;
      cells = delivered;
      drain(1000);
      stream_cells = -1000000;
      $display("tile stream from input %0d: %0d gaps between %0d cells with a top response of %0d cycles", source,
               gaps_in_streams, delivered - cells, response);
      if (gaps_in_streams != 0) begin
        fail($sformatf("stream from input %0d had %0d gaps between the buffer's cells", source, gaps_in_streams));
      end
    end
  endtask

  task automatic random_traffic(int cells);
    xbar_cell item;
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < cells; k++) begin
        item = add_cell(j, $urandom_range(99) < 60 ? int'(tile_index) : other_dest());
        item.idle_before = $urandom_range(99) < 20 ? $urandom_range(6) : 0;
      end
    end
  endtask

  // The top's share of a reset, which idles the spine, loses the cells in flight and fills every counter
  function automatic void clear_bench();
    running = 0;
    out_busy = 0;
    for (int j = 0; j < PORTS; j++) begin
      sending[j] = null;
      queue[j].delete();
    end
    for (int b = 0; b < BUFFERS; b++) begin
      expected[b].delete();
      returns[b].delete();
      count[b] = BUFFER_SLOTS;
      credits_seen[b] = 0;
      cells_out[b] = 0;
    end
  endfunction

  // Waits until the edge before the one that loads beat position of buffer g's next cell into out_*
  task automatic wait_for_beat(int g, int position);
    watch_buffer = g;
    watch_start = -1;
    do begin
      @(posedge clk);
      #(clk_period / 4.0);
    end while (watch_start < 0 || cycle < watch_start + position - 1);
    watch_buffer = -1;
  endtask

  // A reset whose first edge loads the last beat of a cell of buffer g. The slot is cleared by
  // the reset, not freed by the read, so that edge gives no credit pulse, and every output is
  // low from it until traffic starts again.
  task automatic reset_on_last_beat(int g);
    random_traffic(6);
    wait_for_beat(g, BEATS - 1);
    rst_n = 1'b0;
    clear_bench();
    repeat (3) begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (xp_credit !== '0 || out_valid !== 1'b0) begin
        fail($sformatf("xp_credit %b out_valid %b after a reset on the last beat of buffer %0d", xp_credit,
                       out_valid, g));
      end
    end
    rst_n = 1'b1;
    @(posedge clk);
    running = 1;
  endtask

  // Every input, random destinations and response times, simultaneous SOCs within a group
  task automatic test_random();
    for (int round = 0; round < 6; round++) begin
      response = TOP_RESPONSE + $urandom_range(8);
      random_traffic(12);
      drain(3000);
    end
    for (int g = 0; g < BUFFERS; g++) begin
      reset_on_last_beat(g);
      random_traffic(4);
      drain(2000);
    end
  endtask

  // RESET IN MID-TRAFFIC
  // Every input floods this tile with a top response longer than a cell, so every buffer holds
  // cells and a credit is owed to the top when rst_n asserts for the minimum length. Its first
  // edge loads beat position of a cell of buffer g. In the first cycle after the reset as many
  // inputs of each group as a buffer has slots, drawn at random, offer a cell, which fills every
  // slot again.
  task automatic reset_in_traffic(int g, int position);
    string held = "";
    int owed = 0;
    int warm_up = delivered + BUFFERS;
    longint first_cycle;
    int edges = 0;
    xbar_cell offered [PORTS];
    bit offering [PORTS] = '{default: 0};

    response = TOP_RESPONSE + 4 + $urandom_range(4);
    for (int j = 0; j < PORTS; j++) begin
      for (int k = 0; k < 8; k++) begin
        void'(add_cell(j, int'(tile_index)));
      end
    end
    while (delivered < warm_up) @(posedge clk);
    wait_for_beat(g, position);

    for (int b = 0; b < BUFFERS; b++) begin
      held = $sformatf("%s %0d", held, expected[b].size());
      owed += returns[b].size();
      if (expected[b].size() == 0) begin
        fail($sformatf("bench: buffer %0d holds no cell at the reset", b));
      end
    end
    if (owed == 0) begin
      fail("bench: no credit is owed to the top at the reset");
    end

    // Outputs are judged after every edge that samples rst_n low
    rst_n = 1'b0;
    clear_bench();
    fork
      begin
        #(RESET_HOLD);
        for (int g = 0; g < BUFFERS; g++) begin
          int members [$];
          for (int k = 0; k < INPUTS_PER_BUFFER; k++) begin
            members.push_back(g * INPUTS_PER_BUFFER + k);
          end
          members.shuffle();
          for (int k = 0; k < BUFFER_SLOTS; k++) begin
            offering[members[k]] = 1;
            offered[members[k]] = add_cell(members[k], int'(tile_index));
          end
        end
        first_cycle = cycle + 1;
        rst_n = 1'b1;
        running = 1;
      end
    join_none
    forever begin
      @(posedge clk);
      if (rst_n) break;
      edges++;
      #(clk_period / 4.0);
      if (xp_credit !== credit_model() || out_valid !== 1'b0) begin
        fail($sformatf("xp_credit %b, model %b, out_valid %b on edge %0d of the reset", xp_credit, credit_model(),
                       out_valid, edges));
      end
    end
    $display("tile reset on beat %0d of buffer %0d: cells held%s, credits owed %0d, %0d edges in reset",
             position, g, held, owed, edges);

    #(clk_period / 4.0);
    for (int j = 0; j < PORTS; j++) begin
      if (offering[j] && offered[j].last_cycle != first_cycle) begin
        fail($sformatf("bench: %s started in cycle %0d, not in the first cycle %0d after the reset", offered[j].name(),
                       offered[j].last_cycle, first_cycle));
      end
    end
    random_traffic(4);
    drain(2000);
  endtask

  // Two resets per buffer: on the edge that frees a slot and on an earlier beat
  task automatic test_reset();
    for (int g = 0; g < BUFFERS; g++) begin
      reset_in_traffic(g, BEATS - 1);
      reset_in_traffic(g, 2 + $urandom_range(BEATS - 4));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tile_index = PORT_W'($urandom_range(PORTS - 1));
    for (int g = 0; g < BUFFERS; g++) begin
      count[g] = BUFFER_SLOTS;
    end

    repeat (4) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    running = 1;

    case (test_name)
      "latency": test_latency();
      "loop":    test_loop();
      "random":  test_random();
      "reset":   test_reset();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
