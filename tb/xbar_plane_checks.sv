module xbar_plane_checks
  import xbar_pkg::*;
  import xbar_tb_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic [PORTS-1:0]            tile_rst_n,
  input  logic [PORTS-1:0][PORTS-1:0] reserve_request
);

  localparam int MEMBER_W = $clog2(INPUTS_PER_BUFFER);

  initial bound_checks = 1;

  // RESET PIPELINE
  // Every tile must leave reset on the edge on which the core does. A copy released one edge
  // early finds the spine still held idle, so no port would show it.
  always @(posedge clk) begin
    if (tile_rst_n !== {PORTS{core_rst_n}}) begin
      fail($sformatf("tile resets %b at an edge where the core reset is %b", tile_rst_n, core_rst_n));
    end
  end

  // CREDIT LOOP
  // From the edge that frees a slot to the edge that writes beat 0 of the next cell into it. The
  // shortest such turn is the loop itself, taken whenever a cell of the group waits for the slot,
  // as in a single stream.
  for (genvar t = 0; t < PORTS; t++) begin : g_loop_tile
    for (genvar g = 0; g < BUFFERS; g++) begin : g_loop_buffer
      longint freed [BUFFER_SLOTS] = '{default: -1};

      always @(posedge clk) begin
        if (tile_rst_n[t] !== 1'b1) begin
          freed = '{default: -1};
        end else begin
          for (int s = 0; s < BUFFER_SLOTS; s++) begin
            if (g_tile[t].u_tile.g_buffer[g].u_slots.allocated[s] && freed[s] >= 0) begin
              if (loop_shortest < 0 || int'(cycle - freed[s]) < loop_shortest) begin
                loop_shortest = int'(cycle - freed[s]);
              end
              freed[s] = -1;
            end
            if (g_tile[t].u_tile.g_buffer[g].u_slots.release_slot[s]) begin
              freed[s] = cycle;
            end
          end
        end
      end
    end
  end

  // RESERVATIONS
  for (genvar g = 0; g < BUFFERS; g++) begin : g_group_count
    logic [PORTS-1:0] reserved_before = '0;

    always @(posedge clk) begin
      if (core_rst_n === 1'b1) begin
        reservations_taken += $countones(g_group[g].u_credit_unit.reserved & ~reserved_before);
      end
      reserved_before = g_group[g].u_credit_unit.reserved;
    end
  end

  // A head at the wait limit keeps its request until another member's reservation has cleared.
  // At two inputs per buffer that must never happen. Every spell without a credit opens with a
  // grant, which went to the partner if the owner waited through it, so the partner's wait began
  // in the spell in which the owner reserved. The spell ends when a slot frees, within about 40
  // cycles, and the owner takes that credit within a cell time.
  //
  // At four inputs per buffer a head can reach the limit behind the reservations of up to three
  // other members, and the starve run makes such waits. A member that is served starts its wait
  // again from zero, so it needs 64 cycles to reach the limit, and a head already there must be
  // reserved first. No other member may therefore take the reservation twice during one wait at
  // the limit, at either value.
  for (genvar i = 0; i < PORTS; i++) begin : g_member
    localparam int GROUP = i / INPUTS_PER_BUFFER;
    localparam logic [MEMBER_W-1:0] MEMBER = MEMBER_W'(i % INPUTS_PER_BUFFER);

    logic [PORTS-1:0]                        waiting = '0;          // at the limit in the cycle before
    logic [PORTS-1:0]                        reserved_last = '0;
    logic [PORTS-1:0][MEMBER_W-1:0]          owner_last = '0;
    logic [PORTS-1:0][INPUTS_PER_BUFFER-1:0] passed = '0;           // members reserved during this wait
    int                                      spell [PORTS] = '{default: 0};

    always @(posedge clk) begin
      if (core_rst_n !== 1'b1) begin
        waiting = '0;
        passed = '0;
      end else begin
        for (int o = 0; o < PORTS; o++) begin
          logic reserved;
          logic [MEMBER_W-1:0] owner;
          reserved = g_group[GROUP].u_credit_unit.reserved[o];
          owner = g_group[GROUP].u_credit_unit.owner[o];
          if (reserve_request[i][o] && !waiting[o] && g_input[i].u_scheduler.grant[o]) begin
            limit_at_grant++;
          end
          if (!reserve_request[i][o]) begin
            waiting[o] = 1'b0;
            passed[o] = '0;
            spell[o] = 0;
          end else begin
            if (reserved && owner != MEMBER) begin
              wait_behind_limit++;
              spell[o]++;
              if (spell[o] > wait_behind_worst) begin
                wait_behind_worst = spell[o];
              end
              if (!waiting[o] || !reserved_last[o] || owner != owner_last[o]) begin
                if (passed[o][owner]) begin
                  fail($sformatf("input %0d took the reservation of output %0d twice while input %0d waited at the limit",
                                 GROUP * INPUTS_PER_BUFFER + int'(owner), o, i));
                end
                passed[o][owner] = 1'b1;
                if ($countones(passed[o]) > reservations_ahead_worst) begin
                  reservations_ahead_worst = $countones(passed[o]);
                end
              end
              if (INPUTS_PER_BUFFER == 2) begin
                fail($sformatf("input %0d waited %0d cycles for output %0d while input %0d held its reservation",
                               i, CREDIT_WAIT_LIMIT, o, GROUP * INPUTS_PER_BUFFER + int'(owner)));
              end
            end
            waiting[o] = 1'b1;
          end
          reserved_last[o] = reserved;
          owner_last[o] = owner;
        end
      end
    end
  end

endmodule

bind xbar_plane xbar_plane_checks u_checks (
  .clk             (clk),
  .core_rst_n      (core_rst_n),
  .tile_rst_n      (tile_rst_n),
  .reserve_request (reserve_request)
);

// COUNTER SEEDS
// Legal traffic needs 2^27 events or more to carry a counter into its top bits, far beyond the time
// of any short run. This sets every accepted, dropped and sent counter of the core to one value in
// a quiet cycle, when no counter moves, so that the counter run can carry them past bits 27 and 31
// with a few cells and read them at the ports. The force covers one rising edge and is released
// before the next, and the counters count on from the value.
module xbar_counter_seeds
  import xbar_pkg::*;
  import xbar_tb_pkg::*;
(
  input logic clk
);

  initial counter_seeding = 1;

  always @(negedge clk) begin
    if (counter_seed_request) begin
      force u_control.u_core_regs.accepted = {PORTS{counter_seed}};
      force u_control.u_core_regs.dropped = {PORTS{counter_seed}};
      force u_control.u_core_regs.sent = {PORTS{counter_seed}};
      @(negedge clk);
      release u_control.u_core_regs.accepted;
      release u_control.u_core_regs.dropped;
      release u_control.u_core_regs.sent;
      counter_seed_request = 0;
    end
  end

endmodule

bind xbar_plane xbar_counter_seeds u_counter_seeds (
  .clk (clk)
);
