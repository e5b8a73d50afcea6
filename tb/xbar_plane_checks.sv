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
  // cycles, and the owner takes that credit within a cell time. At four inputs per buffer the
  // starve run makes such waits, and they are only counted.
  for (genvar i = 0; i < PORTS; i++) begin : g_member
    localparam int GROUP = i / INPUTS_PER_BUFFER;
    localparam logic [MEMBER_W-1:0] MEMBER = MEMBER_W'(i % INPUTS_PER_BUFFER);

    always @(posedge clk) begin
      if (core_rst_n === 1'b1) begin
        for (int o = 0; o < PORTS; o++) begin
          if (g_group[GROUP].u_credit_unit.reserved[o] && g_group[GROUP].u_credit_unit.owner[o] != MEMBER) begin
            if (int'(g_input[i].u_scheduler.wait_count[o]) > wait_behind_worst) begin
              wait_behind_worst = int'(g_input[i].u_scheduler.wait_count[o]);
            end
            if (reserve_request[i][o]) begin
              wait_behind_limit++;
              if (INPUTS_PER_BUFFER == 2) begin
                fail($sformatf("input %0d waited %0d cycles for output %0d while input %0d held its reservation",
                               i, CREDIT_WAIT_LIMIT, o,
                               GROUP * INPUTS_PER_BUFFER + int'(g_group[GROUP].u_credit_unit.owner[o])));
              end
            end
          end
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
