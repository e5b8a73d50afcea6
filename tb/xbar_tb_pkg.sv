package xbar_tb_pkg;

  import xbar_pkg::*;

  // BENCH STATE
  longint cycle = 0;                // clk edges since time 0
  int core_resets = 0;              // rst_n assertions so far
  int apb_resets = 0;               // presetn assertions so far
  int unsigned error_count = 0;
  int unsigned print_limit = 25;

  // BOUND CHECKS
  // Set only where the bench targets bind checks into the plane
  bit bound_checks = 0;
  int reservations_taken = 0;
  int wait_behind_worst = 0;        // longest wait at the limit behind other members' reservations
  int wait_behind_limit = 0;        // cycles of such waits, all heads together
  int reservations_ahead_worst = 0; // most other members reserved during one such wait
  int limit_at_grant = 0;           // waits that reached the limit in the cycle of their grant
  int loop_shortest = -1;           // cycles from a freed slot to beat 0 of the next cell in it

  // CELL IDENTITY
  localparam logic [3:0] TAG_MARK = 4'hA;
  localparam int CELL_W = BEATS * DATA_W;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // A cell as the linecard offers it. length below 8 sends a broken cell, and stray sends
  // lone beats without SOC.
  class xbar_cell;
    int source;
    int dest;
    int unsigned serial;
    logic [CELL_W-1:0] data;
    int length = BEATS;
    bit stray = 0;
    int idle_before = 0;            // idle cycles before the first beat
    bit rogue = 0;                  // sent with no credit held
    bit maybe = 0;                  // slot not certain, the cell may be dropped
    longint last_cycle = 0;         // cycle of the last beat on rx
    longint soc_cycle = 0;          // cycle of the SOC on rx

    function new(int source, int dest, int unsigned serial);
      this.source = source;
      this.dest = dest;
      this.serial = serial;
      for (int b = 0; b < BEATS; b++) begin
        data[b*DATA_W +: DATA_W] = random_word();
      end
      data[63:32] = {TAG_MARK, 1'b0, 3'(source), 24'(serial)};
    endfunction

    function logic [DATA_W-1:0] beat(int index);
      return data[index*DATA_W +: DATA_W];
    endfunction

    function string name();
      return $sformatf("cell %0d.%0d->%0d", source, serial, dest);
    endfunction
  endclass

  // COUNTER SEEDS
  // The counter run asks the bound checks to set every event counter of the core to counter_seed,
  // and they clear the request once the counters hold it.
  bit counter_seeding = 0;          // the seeding is bound in
  bit counter_seed_request = 0;
  logic [31:0] counter_seed = '0;

endpackage
