// Sizes and constants shared by every unit of the switch plane.
package xbar_pkg;

  // PORTS AND CELLS
  localparam int PORTS = 8;
  localparam int PORT_W = $clog2(PORTS);
  localparam int BEATS = 8;
  localparam int BEAT_W = $clog2(BEATS);
  localparam int DATA_W = 64;
  localparam int DEST_W = 3;

  // INGRESS STORE
  localparam int CELL_SLOTS = 8;                    // cells held by one input SRAM
  localparam int SLOT_W = $clog2(CELL_SLOTS);
  localparam int SRAM_ADDR_W = SLOT_W + BEAT_W;
  localparam int CREDIT_W = $clog2(CELL_SLOTS + 1);

  // CROSSPOINT BUFFERS
  localparam int INPUTS_PER_BUFFER = 4;             // 2 or 4; 4 since release 2.0, whose tile meets the
                                                    // 3:1 outline that the layout target check failed at 2 (run F1)
  localparam int BUFFERS = PORTS / INPUTS_PER_BUFFER;
  localparam int BUFFER_SLOTS = 2;
  localparam int XP_COUNT_W = $clog2(BUFFER_SLOTS + 1);

  // CREDIT RESERVATION
  localparam int CREDIT_WAIT_LIMIT = 64;            // cycles a queue head waits before it reserves a credit
  localparam int CREDIT_WAIT_W = $clog2(CREDIT_WAIT_LIMIT + 1);

  // STATISTICS
  localparam int COUNTER_W = 32;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = PORTS * TILE_SCAN_CHAINS + 1;

endpackage
