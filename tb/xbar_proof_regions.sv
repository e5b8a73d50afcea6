// SPINE OF INPUT 4
// Input 4's scheduler and one tile, wired as the plane wires them. The tile's other spine
// inputs, its reset and its index are free, so the proof covers each of the eight tiles.
module xbar_proof_spine
  import xbar_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PORTS-1:0]             queue_ready,
  input  logic [PORTS-1:0][SLOT_W-1:0] queue_head,
  input  logic [PORTS-1:0]             offer,
  input  logic [PORTS-1:0]             held,
  input  logic [PORTS-1:0]             grant,
  input  logic [DATA_W-1:0]            read_data,
  output logic                         pop_valid,
  output logic [SLOT_W-1:0]            pop_slot,
  output logic [PORTS-1:0]             request,
  output logic [PORTS-1:0]             reserve_request,
  output logic                         read_enable,
  output logic [SRAM_ADDR_W-1:0]       read_address,
  output logic                         sp_soc,
  output logic [DEST_W-1:0]            sp_dest,
  output logic [DATA_W-1:0]            sp_data,

  input  logic                         tile_rst_n,
  input  logic [PORT_W-1:0]            tile_index,
  input  logic [PORTS-1:0]             other_valid,
  input  logic [PORTS-1:0]             other_soc,
  input  logic [PORTS*DEST_W-1:0]      other_dest,
  input  logic [PORTS*DATA_W-1:0]      other_data,
  input  logic                         scan_en,
  output logic [BUFFERS-1:0]           xp_credit,
  output logic                         out_valid,
  output logic                         out_soc,
  output logic [DATA_W-1:0]            out_data
);

  localparam int INPUT = 4;

  logic                    sp_valid;
  logic [PORTS-1:0]        spine_valid;
  logic [PORTS-1:0]        spine_soc;
  logic [PORTS*DEST_W-1:0] spine_dest;
  logic [PORTS*DATA_W-1:0] spine_data;

  xbar_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .queue_ready     (queue_ready),
    .queue_head      (queue_head),
    .pop_valid       (pop_valid),
    .pop_slot        (pop_slot),
    .offer           (offer),
    .held            (held),
    .grant           (grant),
    .request         (request),
    .reserve_request (reserve_request),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .sp_valid        (sp_valid),
    .sp_soc          (sp_soc),
    .sp_dest         (sp_dest),
    .sp_data         (sp_data)
  );

  always_comb begin
    spine_valid = other_valid;
    spine_soc = other_soc;
    spine_dest = other_dest;
    spine_data = other_data;
    spine_valid[INPUT] = sp_valid;
    spine_soc[INPUT] = sp_soc;
    spine_dest[INPUT*DEST_W +: DEST_W] = sp_dest;
    spine_data[INPUT*DATA_W +: DATA_W] = sp_data;
  end

  xbar_tile u_tile (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .tile_index (tile_index),
    .sp_valid   (spine_valid),
    .sp_soc     (spine_soc),
    .sp_dest    (spine_dest),
    .sp_data    (spine_data),
    .xp_credit  (xp_credit),
    .out_valid  (out_valid),
    .out_soc    (out_soc),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

endmodule

// RESET PIPELINE AND TILE 3
// The reset control, the eight schedulers that drive the spine and tile 3, which alone takes
// copy 3 of the pipeline. The schedulers' queue, credit and SRAM inputs are free.
module xbar_proof_reset
  import xbar_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pclk,
  input  logic                                   presetn,
  input  logic [PORTS-1:0][PORTS-1:0]            queue_ready,
  input  logic [PORTS-1:0][PORTS-1:0][SLOT_W-1:0] queue_head,
  input  logic [PORTS-1:0][PORTS-1:0]            offer,
  input  logic [PORTS-1:0][PORTS-1:0]            held,
  input  logic [PORTS-1:0][PORTS-1:0]            grant,
  input  logic [PORTS-1:0][DATA_W-1:0]           read_data,
  input  logic                                   scan_en,
  output logic                                   core_rst_n_early,
  output logic                                   core_rst_n,
  output logic [PORTS-1:0]                       other_tile_rst_n,   // copy 3 is read by tile 3 alone
  output logic                                   apb_rst_n,
  output logic [PORTS-1:0]                       pop_valid,
  output logic [PORTS-1:0][SLOT_W-1:0]           pop_slot,
  output logic [PORTS-1:0][PORTS-1:0]            request,
  output logic [PORTS-1:0][PORTS-1:0]            reserve_request,
  output logic [PORTS-1:0]                       read_enable,
  output logic [PORTS-1:0][SRAM_ADDR_W-1:0]      read_address,
  output logic [PORTS-1:0]                       sp_valid,
  output logic [PORTS-1:0]                       sp_soc,
  output logic [PORTS*DEST_W-1:0]                sp_dest,
  output logic [PORTS*DATA_W-1:0]                sp_data,
  output logic [BUFFERS-1:0]                     xp_credit,
  output logic                                   out_valid,
  output logic                                   out_soc,
  output logic [DATA_W-1:0]                      out_data
);

  localparam int TILE = 3;

  logic [PORTS-1:0] tile_rst_n;

  xbar_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .core_rst_n_early (core_rst_n_early),
    .core_rst_n       (core_rst_n),
    .tile_rst_n       (tile_rst_n),
    .apb_rst_n        (apb_rst_n)
  );

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    xbar_scheduler u_scheduler (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .queue_ready     (queue_ready[i]),
      .queue_head      (queue_head[i]),
      .pop_valid       (pop_valid[i]),
      .pop_slot        (pop_slot[i]),
      .offer           (offer[i]),
      .held            (held[i]),
      .grant           (grant[i]),
      .request         (request[i]),
      .reserve_request (reserve_request[i]),
      .read_enable     (read_enable[i]),
      .read_address    (read_address[i]),
      .read_data       (read_data[i]),
      .sp_valid        (sp_valid[i]),
      .sp_soc          (sp_soc[i]),
      .sp_dest         (sp_dest[DEST_W*i +: DEST_W]),
      .sp_data         (sp_data[DATA_W*i +: DATA_W])
    );
  end

  always_comb begin
    other_tile_rst_n = tile_rst_n;
    other_tile_rst_n[TILE] = 1'b0;
  end

  xbar_tile u_tile (
    .clk        (clk),
    .rst_n      (tile_rst_n[TILE]),
    .tile_index (PORT_W'(TILE)),
    .sp_valid   (sp_valid),
    .sp_soc     (sp_soc),
    .sp_dest    (sp_dest),
    .sp_data    (sp_data),
    .xp_credit  (xp_credit),
    .out_valid  (out_valid),
    .out_soc    (out_soc),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

endmodule

// CREDIT LOOP OF GROUP 1 AND ONE OUTPUT
// The schedulers of inputs 4 to 7, their credit unit and the tile of output TILE, on one reset.
// The other tiles' credit returns, inputs 0 to 3 on the spine, the queues and the SRAM data are
// free, and so are the reservation requests: they only choose the member that a credit goes to,
// so the schedulers' wait counters drop out. The counter under proof is brought out as count.
//
// Every flop here is on the rising edge of clk, so the proof takes one step a cycle. The reset
// is a free input with the one rule that xbar_proof_reset_sequence proves for the pipeline: a
// reset that starts after the first edge lasts at least two edges, and the tile leaves it with
// the core.
module xbar_proof_credit
  import xbar_pkg::*;
#(
  parameter int TILE = 2
) (
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]                  queue_ready,
  input  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0][SLOT_W-1:0]      queue_head,
  input  logic [INPUTS_PER_BUFFER-1:0][DATA_W-1:0]                 read_data,
  input  logic [PORTS-1:0]                                         other_credit,
  input  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]                  reserve_request,
  input  logic [INPUTS_PER_BUFFER-1:0]                             other_valid,
  input  logic [INPUTS_PER_BUFFER-1:0]                             other_soc,
  input  logic [INPUTS_PER_BUFFER*DEST_W-1:0]                      other_dest,
  input  logic [INPUTS_PER_BUFFER*DATA_W-1:0]                      other_data,
  input  logic                                                     scan_en,
  output logic [XP_COUNT_W-1:0]                                    count,
  output logic                                                     balanced,
  output logic                                                     out_valid,
  output logic                                                     out_soc
);

  localparam int GROUP = 1;
  localparam int FIRST = GROUP * INPUTS_PER_BUFFER;

  logic                                             core_rst_n;
  logic                                             last_rst_n = 1'b0;
  logic                                             before_rst_n = 1'b0;
  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]          request;
  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]          wait_request;
  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]          offer;
  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]          held;
  logic [INPUTS_PER_BUFFER-1:0][PORTS-1:0]          grant;
  logic [INPUTS_PER_BUFFER-1:0]                     pop_valid;
  logic [INPUTS_PER_BUFFER-1:0][SLOT_W-1:0]         pop_slot;
  logic [INPUTS_PER_BUFFER-1:0]                     read_enable;
  logic [INPUTS_PER_BUFFER-1:0][SRAM_ADDR_W-1:0]    read_address;
  logic [INPUTS_PER_BUFFER-1:0]                     group_valid;
  logic [INPUTS_PER_BUFFER-1:0]                     group_soc;
  logic [INPUTS_PER_BUFFER*DEST_W-1:0]              group_dest;
  logic [INPUTS_PER_BUFFER*DATA_W-1:0]              group_data;
  logic [PORTS-1:0]                                 tile_credit;
  logic [PORTS-1:0]                                 returned;
  logic [BUFFERS-1:0]                               xp_credit;
  logic [DATA_W-1:0]                                out_data;
  logic [INPUTS_PER_BUFFER-1:0]                     read_here;     // granted, at beat 0
  logic [INPUTS_PER_BUFFER-1:0]                     fetch_here;    // SOC in the fetch stage

  // RESET RULE
  assign core_rst_n = rst_n && !(!last_rst_n && before_rst_n);

  always_ff @(posedge clk) begin
    last_rst_n <= core_rst_n;
    before_rst_n <= last_rst_n;
  end

  for (genvar m = 0; m < INPUTS_PER_BUFFER; m++) begin : g_member
    xbar_scheduler u_scheduler (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .queue_ready     (queue_ready[m]),
      .queue_head      (queue_head[m]),
      .pop_valid       (pop_valid[m]),
      .pop_slot        (pop_slot[m]),
      .offer           (offer[m]),
      .held            (held[m]),
      .grant           (grant[m]),
      .request         (request[m]),
      .reserve_request (wait_request[m]),
      .read_enable     (read_enable[m]),
      .read_address    (read_address[m]),
      .read_data       (read_data[m]),
      .sp_valid        (group_valid[m]),
      .sp_soc          (group_soc[m]),
      .sp_dest         (group_dest[DEST_W*m +: DEST_W]),
      .sp_data         (group_data[DATA_W*m +: DATA_W])
    );

    assign read_here[m] = u_scheduler.reading && u_scheduler.read_beat == '0 && u_scheduler.read_dest == DEST_W'(TILE);
    assign fetch_here[m] = u_scheduler.fetch_soc && u_scheduler.fetch_dest == DEST_W'(TILE);
  end

  always_comb begin
    tile_credit = other_credit;
    tile_credit[TILE] = xp_credit[GROUP];
  end

  xbar_credit_unit u_credit_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tile_credit     (tile_credit),
    .returned        (returned),
    .request         (request),
    .reserve_request (reserve_request),
    .offer           (offer),
    .held            (held),
    .grant           (grant)
  );

  // Buffer 0 takes inputs 0 to 3 and buffer 1 this group
  xbar_tile u_tile (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tile_index (PORT_W'(TILE)),
    .sp_valid   ({group_valid, other_valid}),
    .sp_soc     ({group_soc, other_soc}),
    .sp_dest    ({group_dest, other_dest}),
    .sp_data    ({group_data, other_data}),
    .xp_credit  (xp_credit),
    .out_valid  (out_valid),
    .out_soc    (out_soc),
    .out_data   (out_data),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  assign count = u_credit_unit.count[TILE];

  // CREDIT BALANCE
  // Each credit of the counter is held in one place: the counter itself, a grant read at beat 0,
  // the fetch and spine stages of its SOC, the tile's capture, a used slot, the tile's return pulse
  // or the credit unit's return register. Out of reset the places hold 2 credits or fewer. The
  // first edge of a reset leaves only the capture stage uncleared, and the rule's second edge
  // clears it.
  logic [3:0] in_flight;
  logic [3:0] cleared;
  logic [3:0] captured;

  always_comb begin
    in_flight = '0;
    captured = '0;
    for (int m = 0; m < INPUTS_PER_BUFFER; m++) begin
      in_flight += 4'(read_here[m]) + 4'(fetch_here[m]);
      in_flight += 4'(group_soc[m] && group_dest[DEST_W*m +: DEST_W] == DEST_W'(TILE));
      captured += 4'(u_tile.u_capture.captured_valid[FIRST + m] && u_tile.u_capture.captured_soc[FIRST + m]
                     && u_tile.u_capture.captured_dest[DEST_W*(FIRST + m) +: DEST_W] == DEST_W'(TILE));
    end
    cleared = in_flight + 4'(u_tile.g_buffer[GROUP].u_slots.used[0]) + 4'(u_tile.g_buffer[GROUP].u_slots.used[1])
            + 4'(xp_credit[GROUP]) + 4'(returned[TILE]);
  end

  assign balanced = !last_rst_n && before_rst_n ? cleared == '0 && count == XP_COUNT_W'(BUFFER_SLOTS)
                  : !last_rst_n ? cleared == '0 && captured == '0
                  : 4'(count) + cleared + captured <= 4'(BUFFER_SLOTS);

endmodule

// RESET SEQUENCE
// The reset control with monitors of what the clk flops sample at each rising edge. bad rises if
// a tile's reset differs from the core's at an edge, or if a reset that started after an edge
// out of reset lasts a single edge.
module xbar_proof_reset_sequence
  import xbar_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic bad
);

  logic             core_rst_n_early;
  logic             core_rst_n;
  logic [PORTS-1:0] tile_rst_n;
  logic [2:0]       seen = '0;                  // core reset at the last three edges, newest in bit 0
  logic             tiles_apart = 1'b0;

  xbar_reset_ctrl u_reset_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .core_rst_n_early (core_rst_n_early),
    .core_rst_n       (core_rst_n),
    .tile_rst_n       (tile_rst_n),
    .apb_rst_n        ()
  );

  always_ff @(posedge clk) begin
    seen <= {seen[1:0], core_rst_n};
    tiles_apart <= tiles_apart || tile_rst_n != {PORTS{core_rst_n}};
  end

  assign bad = tiles_apart || seen == 3'b101;

endmodule
