const
  INPUTS_PER_BUFFER: 4;                       -- 2 for release 1.0, set by the make rule
  FAULT: 0;                                   -- 0 for the design, else a seeded fault
  OUTPUTS: 1;                                 -- tiles and counters in the model
  ELSEWHERE: OUTPUTS;                         -- an output outside the model, always with credit
  BEATS: 8;
  BUFFER_SLOTS: 2;
  CREDIT_WAIT_LIMIT: 2;                       -- 64 in the design, cut down for the run time
  QUEUE_DEPTH: 1;
  SERVICE_BOUND: 34;                          -- worst wait seen at a wait limit of 2
  WATCHED: INPUTS_PER_BUFFER - 1;             -- loses every reservation tie
  WATCHED_ELSEWHERE: INPUTS_PER_BUFFER = 2;   -- the watched input also has work elsewhere
  SERVICE_CHECK: INPUTS_PER_BUFFER = 2;       -- left out at 4 for the run time
  MAX_SEQ: BUFFER_SLOTS + 2;

-- Seeded faults (FAULT):
--   1  a counter grants every request while its count is above zero
--   2  a buffer head advances when the slot is freed, one edge late
--   3  no credit reservation

type
  Input: 0..INPUTS_PER_BUFFER-1;
  Output: 0..OUTPUTS-1;
  Dest: 0..OUTPUTS;
  Slot: 0..BUFFER_SLOTS-1;
  Beat: 0..BEATS-1;
  Seq: -1..MAX_SEQ;
  XpCount: -INPUTS_PER_BUFFER..BUFFER_SLOTS;

  TileSlot: record
    used: boolean;
    input: Input;
    seq: Seq;
    written: 0..BEATS;                        -- beats written so far
  end;

  Tile: record
    slot: array [Slot] of TileSlot;
    head: Slot;
    tail: Slot;
    reading: boolean;                         -- read select register valid
    read_slot: Slot;
    read_beat: Beat;
    xp_credit: boolean;                       -- pulse register in the tile
  end;

var
  -- CREDIT UNIT
  count: array [Output] of XpCount;
  xp_top: array [Output] of boolean;          -- xp_credit registered at the top
  reserved: array [Output] of boolean;
  reserved_for: array [Output] of Input;
  priority: array [Output] of Input;

  -- SCHEDULERS
  voq: array [Input] of array [Dest] of 0..QUEUE_DEPTH;
  address_left: array [Input] of 0..BEATS;    -- read addresses still to be sampled
  cell_dest: array [Input] of Dest;           -- held until the tile takes the cell
  cell_seq: array [Input] of Seq;
  next_voq: array [Input] of Dest;
  wait: array [Input] of array [Output] of 0..CREDIT_WAIT_LIMIT;

  -- TILES
  tile: array [Output] of Tile;

  -- SCOREBOARD
  in_flight: array [Input] of array [Output] of 0..MAX_SEQ;
  age: 0..SERVICE_BOUND;

-- HELPERS

function offered(i: Input; d: Dest): boolean;
begin
  if d = ELSEWHERE then
    return true;
  endif;
  return count[d] > 0 & (!reserved[d] | reserved_for[d] = i);
end;

-- A cell is in the tile, or on its way there while at least 5 addresses are left.
function in_transit(i: Input): boolean;
begin
  return address_left[i] >= 5;
end;

-- Used slots run from the tail round to the slot before it, oldest first. The head is no guide
-- here because it moves on before its slot is freed.
function flow_in_order(i: Input; o: Output): boolean;
var next: 0..MAX_SEQ + 1;
    s: Slot;
begin
  next := 0;
  s := tile[o].tail;
  for k: Slot do
    if tile[o].slot[s].used then
      if tile[o].slot[s].input = i then
        if tile[o].slot[s].seq != next then
          return false;
        endif;
        next := next + 1;
      endif;
    endif;
    s := (s + 1) % BUFFER_SLOTS;
  endfor;
  if in_transit(i) then
    if cell_dest[i] = o then
      if cell_seq[i] != next then
        return false;
      endif;
      next := next + 1;
    endif;
  endif;
  return next = in_flight[i][o];
end;

-- RESET

startstate "after reset"
begin
  for o: Output do
    count[o] := BUFFER_SLOTS;
    xp_top[o] := false;
    reserved[o] := false;
    undefine reserved_for[o];
    priority[o] := 0;
    for s: Slot do
      tile[o].slot[s].used := false;
      undefine tile[o].slot[s].input;
      undefine tile[o].slot[s].seq;
      undefine tile[o].slot[s].written;
    endfor;
    tile[o].head := 0;
    tile[o].tail := 0;
    tile[o].reading := false;
    undefine tile[o].read_slot;
    undefine tile[o].read_beat;
    tile[o].xp_credit := false;
  endfor;
  for i: Input do
    address_left[i] := 0;
    undefine cell_dest[i];
    undefine cell_seq[i];
    next_voq[i] := 0;
    voq[i][ELSEWHERE] := 0;
    for o: Output do
      voq[i][o] := 0;
      wait[i][o] := 0;
      in_flight[i][o] := 0;
    endfor;
  endfor;
  age := 0;
end;

-- CLOCK EDGE
-- One rule firing is one clk edge. The arrival picks the queue that receives a cell at this edge
-- (0 is none). Each step reads the registered values it needs before a later step changes them.

ruleset arrival: 0..INPUTS_PER_BUFFER * (OUTPUTS + 1) do
  rule "clock edge"
    true
  ==>
  var
    asks: array [Input] of boolean;
    ask_dest: array [Input] of Dest;
    granted: array [Input] of boolean;
    grants: array [Output] of 0..INPUTS_PER_BUFFER;
    winner: Input;
    start: array [Output] of boolean;
    frees: array [Output] of boolean;
    head_advance: array [Output] of boolean;
    offer: array [Input] of array [Dest] of boolean;
    was_used: array [Output] of array [Slot] of boolean;
    t: Tile;
    o: Output;
    e: Dest;
    i: Input;
    s: Slot;
    next_slot: Slot;
    freed_input: Input;
  begin
    for j: Input do
      for d: Dest do
        offer[j][d] := offered(j, d);
      endfor;
    endfor;
    for d: Output do
      for k: Slot do
        was_used[d][k] := tile[d].slot[k].used;
      endfor;
    endfor;

    -- SCHEDULER REQUESTS
    for j: Input do
      asks[j] := false;
      undefine ask_dest[j];
      if address_left[j] <= 1 then
        for d: Output do
          if !asks[j] & voq[j][d] > 0 & count[d] > 0 & reserved[d] then
            if reserved_for[d] = j then
              asks[j] := true;
              ask_dest[j] := d;
            endif;
          endif;
        endfor;
        for k: Dest do
          e := (next_voq[j] + k) % (OUTPUTS + 1);
          if !asks[j] & voq[j][e] > 0 & offer[j][e] then
            asks[j] := true;
            ask_dest[j] := e;
          endif;
        endfor;
      endif;
    endfor;

    -- CREDIT UNIT GRANTS
    for j: Input do
      granted[j] := false;
    endfor;
    for d: Output do
      grants[d] := 0;
      undefine winner;
      for k: Input do
        i := (priority[d] + k) % INPUTS_PER_BUFFER;
        if asks[i] then
          if ask_dest[i] = d then
            if grants[d] < count[d] | (FAULT = 1 & count[d] > 0) then
              granted[i] := true;
              grants[d] := grants[d] + 1;
              winner := i;
            endif;
          endif;
        endif;
      endfor;
      if grants[d] > 0 then
        priority[d] := (winner + 1) % INPUTS_PER_BUFFER;
      endif;
    endfor;
    for j: Input do
      if asks[j] then
        if ask_dest[j] = ELSEWHERE then
          granted[j] := true;
        endif;
      endif;
    endfor;

    -- TILE ARBITER AND READ SELECT
    for d: Output do
      t := tile[d];
      start[d] := false;
      frees[d] := t.reading & t.read_beat = BEATS - 1;
      head_advance[d] := false;
      if !t.reading | t.read_beat = BEATS - 1 then
        if t.slot[t.head].used then
          if t.slot[t.head].written >= 1 & !(t.reading & t.read_slot = t.head) then
            start[d] := true;
          endif;
        endif;
      endif;
      if t.reading & t.read_beat = BEATS - 1 then
        next_slot := (t.read_slot + 1) % BUFFER_SLOTS;
        if t.slot[next_slot].used then
          if t.slot[next_slot].written >= 1 & !start[d] then
            error "output idle for a cycle while the next cell of the buffer is ready";
          endif;
        endif;
      endif;
      if FAULT = 2 then
        head_advance[d] := frees[d];
      else
        head_advance[d] := t.reading & t.read_beat = BEATS - 2;
      endif;
    endfor;

    -- TILE: OUTPUT REGISTER LOADS THE LAST BEAT, SLOT FREED
    for d: Output do
      if frees[d] then
        s := tile[d].read_slot;
        freed_input := tile[d].slot[s].input;
        if tile[d].slot[s].seq != 0 then
          error "cell duplicated or out of order";
        endif;
        tile[d].slot[s].used := false;
        undefine tile[d].slot[s].input;
        undefine tile[d].slot[s].seq;
        undefine tile[d].slot[s].written;
        in_flight[freed_input][d] := in_flight[freed_input][d] - 1;
        for k: Slot do
          if tile[d].slot[k].used then
            if tile[d].slot[k].input = freed_input then
              tile[d].slot[k].seq := tile[d].slot[k].seq - 1;
            endif;
          endif;
        endfor;
        if in_transit(freed_input) then
          if cell_dest[freed_input] = d then
            cell_seq[freed_input] := cell_seq[freed_input] - 1;
          endif;
        endif;
      endif;
    endfor;

    -- TILE: READ SELECT REGISTER AND HEAD
    for d: Output do
      if start[d] then
        tile[d].read_slot := tile[d].head;
        tile[d].read_beat := 0;
        tile[d].reading := true;
      elsif tile[d].reading & tile[d].read_beat < BEATS - 1 then
        if tile[d].slot[tile[d].read_slot].written < tile[d].read_beat + 2 then
          error "read select ahead of the writer";
        endif;
        tile[d].read_beat := tile[d].read_beat + 1;
      else
        tile[d].reading := false;
        undefine tile[d].read_slot;
        undefine tile[d].read_beat;
      endif;
      if head_advance[d] then
        tile[d].head := (tile[d].head + 1) % BUFFER_SLOTS;
      endif;
    endfor;

    -- TILE: BEAT WRITES AND SLOT ALLOCATION
    for d: Output do
      for k: Slot do
        if tile[d].slot[k].used then
          if tile[d].slot[k].written < BEATS then
            tile[d].slot[k].written := tile[d].slot[k].written + 1;
          endif;
        endif;
      endfor;
    endfor;
    for j: Input do
      if address_left[j] = 5 then
        if cell_dest[j] != ELSEWHERE then
          o := cell_dest[j];
          s := tile[o].tail;
          if was_used[o][s] then
            error "start of cell for a buffer with both slots in use";
          endif;
          tile[o].slot[s].used := true;
          tile[o].slot[s].input := j;
          tile[o].slot[s].seq := cell_seq[j];
          tile[o].slot[s].written := 1;
          tile[o].tail := (s + 1) % BUFFER_SLOTS;
        endif;
        undefine cell_dest[j];
        undefine cell_seq[j];
      endif;
    endfor;

    -- CREDIT RETURN PATH
    for d: Output do
      count[d] := count[d] + (xp_top[d] ? 1 : 0) - grants[d];
      xp_top[d] := tile[d].xp_credit;
      tile[d].xp_credit := frees[d];
    endfor;

    -- CREDIT RESERVATION
    -- The wait counts are the registered values, so a queue granted at this edge does not reserve.
    for d: Output do
      if !reserved[d] & FAULT != 3 then
        for j: Input do
          if !reserved[d] & wait[j][d] = CREDIT_WAIT_LIMIT & !(granted[j] & ask_dest[j] = d) then
            reserved[d] := true;
            reserved_for[d] := j;
          endif;
        endfor;
      endif;
    endfor;
    for j: Input do
      for d: Output do
        if granted[j] & ask_dest[j] = d then
          wait[j][d] := 0;
        elsif voq[j][d] > 0 & !offer[j][d] & wait[j][d] < CREDIT_WAIT_LIMIT then
          wait[j][d] := wait[j][d] + 1;
        endif;
      endfor;
    endfor;
    for j: Input do
      if granted[j] & ask_dest[j] != ELSEWHERE then
        o := ask_dest[j];
        if reserved[o] & reserved_for[o] = j then
          reserved[o] := false;
          undefine reserved_for[o];
        endif;
      endif;
    endfor;

    -- WATCHED QUEUE
    if !SERVICE_CHECK | (granted[WATCHED] & ask_dest[WATCHED] = 0) then
      age := 0;
    elsif voq[WATCHED][0] > 0 then
      if age = SERVICE_BOUND then
        error "watched queue head not served within the bound";
      endif;
      age := age + 1;
    endif;

    -- SCHEDULER GRANT REGISTER AND READ ADDRESSES
    for j: Input do
      if granted[j] then
        e := ask_dest[j];
        address_left[j] := BEATS;
        cell_dest[j] := e;
        if e != ELSEWHERE then
          cell_seq[j] := in_flight[j][e];
          in_flight[j][e] := in_flight[j][e] + 1;
        endif;
        voq[j][e] := voq[j][e] - 1;
        next_voq[j] := (e + 1) % (OUTPUTS + 1);
      elsif address_left[j] > 0 then
        address_left[j] := address_left[j] - 1;
      endif;
    endfor;

    -- QUEUE ARRIVAL
    -- Only the watched input has work elsewhere.
    if arrival > 0 then
      i := (arrival - 1) / (OUTPUTS + 1);
      e := (arrival - 1) % (OUTPUTS + 1);
      if voq[i][e] < QUEUE_DEPTH & (e != ELSEWHERE | (i = WATCHED & WATCHED_ELSEWHERE)) then
        voq[i][e] := voq[i][e] + 1;
      endif;
    endif;
  end;
end;

-- PROPERTIES

invariant "crosspoint count within 0..2"
  forall o: Output do
    count[o] >= 0 & count[o] <= BUFFER_SLOTS
  endforall;

invariant "exactly once and in order per flow"
  forall i: Input do
    forall o: Output do
      flow_in_order(i, o)
    endforall
  endforall;
