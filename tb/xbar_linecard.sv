package xbar_linecard_pkg;

  import xbar_pkg::*;
  import xbar_tb_pkg::*;

  class xbar_linecard;
    int index;
    int held = 0;                       // credits received less SOCs sent, negative after rogue SOCs
    longint ready [$];              // first cycle in which each held credit may be spent
    int turnaround = 1;             // cycles from a credit pulse to the SOC it allows
    int gap_percent = 0;                // chance of an idle cycle before each later beat
    bit pause = 0;
    xbar_cell queue [$];
    xbar_cell current;
    int beat = 0;
    int unsigned next_sequence = 0;

    function new(int index);
      this.index = index;
    endfunction

    // LINK EVENTS
    function void link_reset();
      held = 0;
      ready.delete();
      current = null;
    endfunction

    function void credit(longint now);
      held++;
      if (held > 0) begin
        ready.push_back(now - 1 + turnaround);
      end
    endfunction

    // The linecard writes off credits that the plane will never return, after an overrun
    function void write_off(int count);
      repeat (count) begin
        held++;
        if (held > 0) begin
          ready.push_back(cycle);
        end
      end
    endfunction

    // CELL QUEUE
    function xbar_cell add_cell(int dest);
      xbar_cell item = new(index, dest, next_sequence);
      next_sequence++;
      queue.push_back(item);
      return item;
    endfunction

    function xbar_cell add_toggle_cell(int dest);
      xbar_cell item = new(index, dest, next_sequence);
      next_sequence++;
      for (int b = 0; b < BEATS; b++) begin
        item.data[b*DATA_W +: DATA_W] = (b % 2 == 0) ? '1 : '0;
      end
      queue.push_back(item);
      return item;
    endfunction

    function xbar_cell add_broken(int dest, int length);
      xbar_cell item = add_cell(dest);
      item.length = length;
      return item;
    endfunction

    function xbar_cell add_stray(int length);
      xbar_cell item = new(index, 0, 0);
      item.stray = 1;
      item.length = length;
      queue.push_back(item);
      return item;
    endfunction

    function xbar_cell add_rogue(int dest);
      xbar_cell item = add_cell(dest);
      item.rogue = 1;
      return item;
    endfunction

    // A credit spent on a lone SOC beat
    function bit spend_credit(longint now);
      if (ready.size() == 0 || ready[0] > now) begin
        return 0;
      end
      void'(ready.pop_front());
      held--;
      return 1;
    endfunction

    function bit busy();
      return current != null || queue.size() > 0;
    endfunction

    function bit can_start(longint now);
      if (pause || queue.size() == 0) begin
        return 0;
      end
      if (queue[0].idle_before > 0) begin
        queue[0].idle_before--;
        return 0;
      end
      if (queue[0].stray || queue[0].rogue) begin
        return 1;
      end
      return ready.size() > 0 && ready[0] <= now;
    endfunction

    // BEAT FOR THE NEXT CYCLE
    function void drive(longint now, output bit valid, output bit soc, output logic [DEST_W-1:0] dest,
                        output logic [DATA_W-1:0] data);
      valid = 0;
      soc = 1'($urandom());
      dest = DEST_W'($urandom());
      data = random_word();

      if (current == null) begin
        if (!can_start(now)) begin
          return;
        end
        current = queue.pop_front();
        beat = 0;
        if (!current.stray) begin
          held--;
          if (ready.size() > 0) begin
            void'(ready.pop_front());
          end
        end
      end else if (gap_percent > 0 && int'($urandom_range(99)) < gap_percent) begin
        return;
      end

      valid = 1;
      soc = !current.stray && beat == 0;
      if (soc) begin
        dest = DEST_W'(current.dest);
      end
      if (!current.stray) begin
        data = current.beat(beat);
      end
      beat++;
      if (beat == current.length) begin
        current.last_cycle = now;
        current = null;
      end
    endfunction
  endclass

endpackage
