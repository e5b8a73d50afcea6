const
  INPUTS_PER_BUFFER: 4;                       -- 2 for release 1.0, set by the make rule
  FAULT: 0;                                   -- 0 for the design, else a seeded fault
  OUTPUTS: 1;                                 -- counters of other outputs are independent
  INPUT_SLOTS: (INPUTS_PER_BUFFER = 2) ? 3 : 1;   -- cut down at 4 for the run time
  BUFFER_SLOTS: 2;
  MAX_SEQ: INPUT_SLOTS + BUFFER_SLOTS + 1;
  DISABLE_IN_STATE: INPUTS_PER_BUFFER = 2;    -- at 4 every SOC may find either value

-- Seeded faults (FAULT):
--   1  a counter grants every request while its count is above zero
--   2  a slot return on a disabled or unconfigured input pays no credit
--   3  a broken cell drop returns its slot but no credit
--   4  the ingress takes in a cell for an output out of service
--   5  a cell for an output out of service that breaks a cell owes no credit of its own
--   6  a cell dropped for an output out of service owes no credit

type
  Input: 0..INPUTS_PER_BUFFER-1;
  Output: 0..OUTPUTS-1;
  SlotCount: 0..INPUT_SLOTS;
  Seq: -1..MAX_SEQ;
  Mask: 0..(INPUTS_PER_BUFFER = 2 ? 3 : 15);
  XpCount: -INPUTS_PER_BUFFER..BUFFER_SLOTS;  -- wide enough to show an over-grant

  -- The disabled fields are the scoreboard's: the cell's SOC found its output out of service.
  Queue: record
    length: SlotCount;
    seq: array [0..INPUT_SLOTS-1] of Seq;
    disabled: array [0..INPUT_SLOTS-1] of boolean;
  end;

  SpineCell: record
    busy: boolean;
    dest: Output;
    seq: Seq;
    disabled: boolean;
  end;

  BufferEntry: record
    input: Input;
    seq: Seq;
    disabled: boolean;
  end;

  Buffer: record
    length: 0..BUFFER_SLOTS;
    entry: array [0..BUFFER_SLOTS-1] of BufferEntry;
  end;

var
  -- LINECARD
  lc_credits: array [Input] of SlotCount;
  receiving: array [Input] of boolean;        -- a cell is between its SOC and its 8th beat
  receive_dest: array [Input] of Output;
  receive_disabled: array [Input] of boolean;

  -- INGRESS AND SCHEDULER
  owed: array [Input] of SlotCount;
  rx_credit: array [Input] of SlotCount;      -- pulses sent, not yet counted by the linecard
  voq: array [Input] of array [Output] of Queue;
  request: array [Input] of boolean;
  request_dest: array [Input] of Output;
  spine: array [Input] of SpineCell;          -- granted, SOC not yet captured by the tile

  -- CROSSPOINT CREDITS AND TILES
  xp_count: array [Output] of XpCount;
  xp_credit: array [Output] of 0..BUFFER_SLOTS;
  buffer: array [Output] of Buffer;

  -- CONFIGURATION
  apb_enable: array [Input] of boolean;
  core_enable: array [Input] of boolean;
  apb_disable: array [Output] of boolean;
  core_disable: array [Output] of boolean;
  config_valid: boolean;
  core_resets_left: 0..1;
  apb_resets_left: 0..1;

  -- SCOREBOARD
  pending: array [Input] of array [Output] of 0..MAX_SEQ;

-- HELPERS

function occupied(i: Input): SlotCount;
var n: 0..INPUT_SLOTS + 1;
begin
  n := receiving[i] ? 1 : 0;
  for o: Output do
    n := n + voq[i][o].length;
  endfor;
  return n;
end;

function in_mask(m: Mask; i: Input): boolean;
var v: Mask;
begin
  v := m;
  for k: Input do
    if k < i then
      v := v / 2;
    endif;
  endfor;
  return v % 2 = 1;
end;

function cells_toward(o: Output): 0..INPUTS_PER_BUFFER;
var n: 0..INPUTS_PER_BUFFER;
begin
  n := 0;
  for i: Input do
    if spine[i].busy & spine[i].dest = o then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function out_of_service(o: Output): boolean;
begin
  return config_valid & core_disable[o];
end;

-- The write of OUTPUT_DISABLE can land in every state with a valid configuration and changes
-- nothing that an SOC does not read. At 4 the flag is therefore kept out of the state, and
-- every SOC with a valid configuration may find its output in or out of service.
function soc_finds(o: Output; disabled: boolean): boolean;
begin
  if DISABLE_IN_STATE then
    return out_of_service(o) = disabled;
  endif;
  return config_valid | !disabled;
end;

-- The cells of a flow, read from the tile toward the linecard, must carry 0, 1, 2 and so on.
function flow_in_order(i: Input; o: Output): boolean;
var next: 0..MAX_SEQ + 1;
begin
  next := 0;
  for k: 0..BUFFER_SLOTS-1 do
    if k < buffer[o].length then
      if buffer[o].entry[k].input = i then
        if buffer[o].entry[k].seq != next then
          return false;
        endif;
        next := next + 1;
      endif;
    endif;
  endfor;
  if spine[i].busy then
    if spine[i].dest = o then
      if spine[i].seq != next then
        return false;
      endif;
      next := next + 1;
    endif;
  endif;
  for k: 0..INPUT_SLOTS-1 do
    if k < voq[i][o].length then
      if voq[i][o].seq[k] != next then
        return false;
      endif;
      next := next + 1;
    endif;
  endfor;
  return next = pending[i][o];
end;

procedure slot_return(i: Input);
begin
  if FAULT = 2 & !(core_enable[i] & config_valid) then
    return;
  endif;
  if owed[i] = INPUT_SLOTS then
    error "owed credits beyond the slot count";
  endif;
  owed[i] := owed[i] + 1;
end;

-- The dropped cell takes a free slot and returns it in the same cycle, so it only owes a
-- credit. The input then discards the beats, which acts as idle for the next SOC.
procedure disabled_drop(i: Input);
begin
  if FAULT != 6 then
    slot_return(i);
  endif;
end;

-- Delivery renumbers the rest of the flow so that its next cell is always 0.
procedure renumber(i: Input; o: Output);
begin
  for k: 0..BUFFER_SLOTS-1 do
    if k < buffer[o].length then
      if buffer[o].entry[k].input = i then
        buffer[o].entry[k].seq := buffer[o].entry[k].seq - 1;
      endif;
    endif;
  endfor;
  if spine[i].busy then
    if spine[i].dest = o then
      spine[i].seq := spine[i].seq - 1;
    endif;
  endif;
  for k: 0..INPUT_SLOTS-1 do
    if k < voq[i][o].length then
      voq[i][o].seq[k] := voq[i][o].seq[k] - 1;
    endif;
  endfor;
end;

procedure core_reset();
begin
  for i: Input do
    lc_credits[i] := 0;
    receiving[i] := false;
    undefine receive_dest[i];
    undefine receive_disabled[i];
    owed[i] := INPUT_SLOTS;
    rx_credit[i] := 0;
    for o: Output do
      voq[i][o].length := 0;
      undefine voq[i][o].seq;
      undefine voq[i][o].disabled;
      pending[i][o] := 0;
    endfor;
    request[i] := false;
    undefine request_dest[i];
    spine[i].busy := false;
    undefine spine[i].dest;
    undefine spine[i].seq;
    undefine spine[i].disabled;
    core_enable[i] := false;
  endfor;
  for o: Output do
    core_disable[o] := false;
    xp_count[o] := BUFFER_SLOTS;
    xp_credit[o] := 0;
    buffer[o].length := 0;
    undefine buffer[o].entry;
  endfor;
  config_valid := false;
end;

-- RESET

startstate "after rst_n and presetn"
begin
  core_reset();
  for i: Input do
    apb_enable[i] := true;
  endfor;
  for o: Output do
    apb_disable[o] := false;
  endfor;
  core_resets_left := 1;
  apb_resets_left := 1;
end;

-- LINECARD

ruleset i: Input; o: Output; disabled: boolean do
  rule "linecard sends a start of cell"
    lc_credits[i] > 0 & !receiving[i] & soc_finds(o, disabled)
  ==>
  begin
    if occupied(i) = INPUT_SLOTS then
      error "start of cell on a credit with no free slot";
    endif;
    lc_credits[i] := lc_credits[i] - 1;
    if disabled & FAULT != 4 then
      disabled_drop(i);
    else
      receiving[i] := true;
      receive_dest[i] := o;
      receive_disabled[i] := disabled;
    endif;
  end;

  -- A start of cell before the 8th beat drops the partial cell. Its slot counts as returned
  -- and the new cell takes it over at once, so the occupancy stays as it was. A new cell for an
  -- output out of service is dropped as well and leaves that slot free, two drops in one cycle.
  rule "linecard breaks a cell with a new start of cell"
    lc_credits[i] > 0 & receiving[i] & soc_finds(o, disabled)
  ==>
  begin
    if FAULT != 3 then
      slot_return(i);
    endif;
    lc_credits[i] := lc_credits[i] - 1;
    if disabled & FAULT != 4 then
      if FAULT != 5 then
        disabled_drop(i);
      endif;
      receiving[i] := false;
      undefine receive_dest[i];
      undefine receive_disabled[i];
    else
      receive_dest[i] := o;
      receive_disabled[i] := disabled;
    endif;
  end;
end;

ruleset i: Input do
  rule "linecard sends the last beat"
    receiving[i]
  ==>
  var o: Output;
  begin
    o := receive_dest[i];
    voq[i][o].seq[voq[i][o].length] := pending[i][o];
    voq[i][o].disabled[voq[i][o].length] := receive_disabled[i];
    voq[i][o].length := voq[i][o].length + 1;
    pending[i][o] := pending[i][o] + 1;
    receiving[i] := false;
    undefine receive_dest[i];
    undefine receive_disabled[i];
  end;

  rule "linecard counts rx_credit"
    rx_credit[i] > 0
  ==>
  begin
    if lc_credits[i] = INPUT_SLOTS then
      error "rx_credit beyond the slot count";
    endif;
    rx_credit[i] := rx_credit[i] - 1;
    lc_credits[i] := lc_credits[i] + 1;
  end;

  -- INGRESS

  rule "ingress pays an owed credit"
    owed[i] > 0 & core_enable[i] & config_valid
  ==>
  begin
    owed[i] := owed[i] - 1;
    rx_credit[i] := rx_credit[i] + 1;
  end;
end;

-- SCHEDULER AND CREDIT UNIT

ruleset i: Input; o: Output do
  rule "scheduler requests"
    !spine[i].busy & !request[i] & voq[i][o].length > 0 & xp_count[o] > 0
  ==>
  begin
    request[i] := true;
    request_dest[i] := o;
  end;
end;

-- The winners are any set of the right size, which covers every rotating priority state.
function grant_allowed(o: Output; m: Mask): boolean;
var requests: 0..INPUTS_PER_BUFFER;
    winners: 0..INPUTS_PER_BUFFER;
    allowed: 0..INPUTS_PER_BUFFER;
begin
  requests := 0;
  winners := 0;
  for i: Input do
    if request[i] & request_dest[i] = o then
      requests := requests + 1;
      if in_mask(m, i) then
        winners := winners + 1;
      endif;
    elsif in_mask(m, i) then
      return false;
    endif;
  endfor;
  if FAULT = 1 then
    allowed := xp_count[o] > 0 ? requests : 0;
  else
    allowed := xp_count[o] < requests ? xp_count[o] : requests;
  endif;
  return requests > 0 & winners = allowed;
end;

ruleset o: Output; m: Mask do
  rule "credit unit grants"
    grant_allowed(o, m)
  ==>
  var winners: 0..INPUTS_PER_BUFFER;
      q: Queue;
  begin
    winners := 0;
    for i: Input do
      if request[i] & request_dest[i] = o then
        if in_mask(m, i) then
          winners := winners + 1;
          q := voq[i][o];
          spine[i].busy := true;
          spine[i].dest := o;
          spine[i].seq := q.seq[0];
          spine[i].disabled := q.disabled[0];
          for k: 0..INPUT_SLOTS-1 do
            if k + 1 < q.length then
              q.seq[k] := q.seq[k+1];
              q.disabled[k] := q.disabled[k+1];
            endif;
          endfor;
          q.length := q.length - 1;
          undefine q.seq[q.length];
          undefine q.disabled[q.length];
          voq[i][o] := q;
          slot_return(i);
        endif;
        request[i] := false;
        undefine request_dest[i];
      endif;
    endfor;
    xp_count[o] := xp_count[o] - winners;
  end;
end;

-- TILE

ruleset i: Input do
  rule "tile captures a start of cell"
    spine[i].busy
  ==>
  var o: Output;
  begin
    o := spine[i].dest;
    if buffer[o].length = BUFFER_SLOTS then
      error "start of cell for a buffer with both slots in use";
    endif;
    buffer[o].entry[buffer[o].length].input := i;
    buffer[o].entry[buffer[o].length].seq := spine[i].seq;
    buffer[o].entry[buffer[o].length].disabled := spine[i].disabled;
    buffer[o].length := buffer[o].length + 1;
    spine[i].busy := false;
    undefine spine[i].dest;
    undefine spine[i].seq;
    undefine spine[i].disabled;
  end;
end;

ruleset o: Output do
  rule "tile sends the head cell and frees its slot"
    buffer[o].length > 0
  ==>
  var i: Input;
  begin
    i := buffer[o].entry[0].input;
    if buffer[o].entry[0].seq != 0 then
      error "cell out of order or delivered twice";
    endif;
    for k: 0..BUFFER_SLOTS-2 do
      if k + 1 < buffer[o].length then
        buffer[o].entry[k] := buffer[o].entry[k+1];
      endif;
    endfor;
    buffer[o].length := buffer[o].length - 1;
    undefine buffer[o].entry[buffer[o].length];
    pending[i][o] := pending[i][o] - 1;
    renumber(i, o);
    xp_credit[o] := xp_credit[o] + 1;
  end;

  rule "credit unit adds xp_credit"
    xp_credit[o] > 0
  ==>
  begin
    if xp_count[o] = BUFFER_SLOTS then
      error "xp_credit beyond the buffer slots";
    endif;
    xp_credit[o] := xp_credit[o] - 1;
    xp_count[o] := xp_count[o] + 1;
  end;
end;

-- CONFIGURATION AND RESETS

ruleset i: Input; v: boolean do
  rule "software writes INPUT_ENABLE"
    config_valid & core_enable[i] != v
  ==>
  begin
    apb_enable[i] := v;
    core_enable[i] := v;
  end;
end;

-- One write carries both bytes of INPUT_ENABLE. A write of both is the two rules in turn, with
-- nothing between them.
ruleset o: Output; v: boolean do
  rule "software writes OUTPUT_DISABLE"
    DISABLE_IN_STATE & config_valid & core_disable[o] != v
  ==>
  begin
    apb_disable[o] := v;
    core_disable[o] := v;
  end;
end;

rule "configuration resend lands"
  !config_valid
==>
begin
  for i: Input do
    core_enable[i] := apb_enable[i];
  endfor;
  for o: Output do
    core_disable[o] := apb_disable[o];
  endfor;
  config_valid := true;
end;

-- Each reset is taken once per run. Unlimited resets would satisfy the liveness check by throwing
-- the waiting cells away.
rule "presetn pulse"
  apb_resets_left > 0
==>
begin
  for i: Input do
    apb_enable[i] := true;
  endfor;
  -- The RTL keeps its core copy of the disables here. The copy is unused until the resend
  -- loads it, so the model clears it to avoid states that differ only in that dead value.
  for o: Output do
    apb_disable[o] := false;
    core_disable[o] := false;
  endfor;
  config_valid := false;
  apb_resets_left := 0;
end;

rule "rst_n pulse"
  core_resets_left > 0
==>
begin
  core_reset();
  core_resets_left := 0;
end;

-- PROPERTIES

invariant "link credit conservation"
  forall i: Input do
    lc_credits[i] + owed[i] + rx_credit[i] + occupied(i) = INPUT_SLOTS
  endforall;

invariant "crosspoint count within 0..2"
  forall o: Output do
    xp_count[o] >= 0 & xp_count[o] <= BUFFER_SLOTS
  endforall;

invariant "crosspoint credit conservation"
  forall o: Output do
    xp_count[o] + xp_credit[o] + cells_toward(o) + buffer[o].length = BUFFER_SLOTS
  endforall;

-- A cell whose SOC found its output out of service must never hold a slot or reach a tile.
function no_disabled_cell(i: Input): boolean;
begin
  if receiving[i] then
    if receive_disabled[i] then
      return false;
    endif;
  endif;
  if spine[i].busy then
    if spine[i].disabled then
      return false;
    endif;
  endif;
  for o: Output do
    for k: 0..INPUT_SLOTS-1 do
      if k < voq[i][o].length then
        if voq[i][o].disabled[k] then
          return false;
        endif;
      endif;
    endfor;
    for k: 0..BUFFER_SLOTS-1 do
      if k < buffer[o].length then
        if buffer[o].entry[k].input = i & buffer[o].entry[k].disabled then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "no cell taken in for an output out of service"
  forall i: Input do
    no_disabled_cell(i)
  endforall;

invariant "exactly once and in order per flow"
  forall i: Input do
    forall o: Output do
      flow_in_order(i, o)
    endforall
  endforall;

liveness "all delivered and idle"
  forall i: Input do
    lc_credits[i] = INPUT_SLOTS & !receiving[i] & !spine[i].busy &
    forall o: Output do voq[i][o].length = 0 endforall
  endforall &
  forall o: Output do
    xp_count[o] = BUFFER_SLOTS & buffer[o].length = 0
  endforall;
