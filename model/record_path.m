-- Record path from the slices' victim queues to the host ring, as messages

const
  SLICES : 1;
  QUEUE_DEPTH : 1;       -- victim queue, drops are covered by the slice model
  LINK_DEPTH : 2;        -- receive FIFO, also the credits after reset
  LINE_RECORDS : 2;      -- records per line, one per beat
  STAGING_LINES : 2;
  RING_SIZE : 3;
  MAX_OUTSTANDING : 2;
  RECORDS : 6;           -- data records that each slice makes in a run
  EPOCHS : 2;            -- no marker of an earlier harvest is left when one starts
  LINES_AHEAD : STAGING_LINES + MAX_OUTSTANDING;

type
  slice_t : 0..SLICES-1;
  seq_t : 0..1;          -- alternates over a slice's queued records and markers
  pending_t : 0..16;
  epoch_t : 0..EPOCHS-1;
  ring_t : 0..RING_SIZE-1;
  kind_t : enum { PAD, DATA, MARK };

  record_t : record
    kind : kind_t;
    slice : slice_t;
    seq : seq_t;         -- DATA and MARK
    epoch : epoch_t;     -- MARK only
  end;

  line_t : array [0..LINE_RECORDS-1] of record_t;

  slot_state_t : enum { FREE, FULL, ISSUED };
  slot_t : record
    state : slot_state_t;
    data : line_t;
  end;

  burst_t : record
    index : ring_t;
    beats : 0..LINE_RECORDS;
    data : line_t;
    late : boolean;      -- issued before a ring reset
  end;

var
  -- slices
  queue : array [slice_t] of array [0..QUEUE_DEPTH-1] of record_t;
  queue_count : array [slice_t] of 0..QUEUE_DEPTH;
  next_seq : array [slice_t] of seq_t;
  made : array [slice_t] of 0..RECORDS;
  credits : array [slice_t] of 0..LINK_DEPTH;
  credit_return : array [slice_t] of 0..LINK_DEPTH;
  marker_due : array [slice_t] of boolean;
  marker_epoch : array [slice_t] of epoch_t;

  -- spine receive FIFOs and packer
  fifo : array [slice_t] of array [0..LINK_DEPTH-1] of record_t;
  fifo_count : array [slice_t] of 0..LINK_DEPTH;
  open_line : line_t;
  open_count : 0..LINE_RECORDS;
  open_closed : boolean;

  -- staging, addressed by slot
  staging : array [0..STAGING_LINES-1] of slot_t;
  staging_used : 0..STAGING_LINES;
  write_slot : 0..STAGING_LINES-1;
  issue_slot : 0..STAGING_LINES-1;
  beat_slot : 0..STAGING_LINES-1;
  beat : 0..LINE_RECORDS-1;

  -- AXI writer
  head : ring_t;
  outstanding : 0..MAX_OUTSTANDING;
  axi_error : boolean;
  clearing : boolean;
  ring_drain : boolean;

  -- host memory side of the AXI port
  burst : array [0..MAX_OUTSTANDING-1] of burst_t;
  burst_count : 0..MAX_OUTSTANDING;

  -- control
  epoch : epoch_t;
  harvest_busy : boolean;
  marker_seen : array [slice_t] of boolean;
  harvest_failed : boolean;            -- a line was lost while the harvest ran
  end_pending : boolean;               -- the line with the last marker is not back
  end_ahead : 0..LINES_AHEAD;          -- lines to retire before it

  -- register bank, crossing and host reader
  bank_valid : boolean;
  copy_valid : boolean;
  tail_copy : ring_t;    -- the writer's copy of REC_TAIL

  -- checker state
  pending : array [slice_t] of pending_t;   -- data records queued and not yet visible or lost
  expect_seq : array [slice_t] of seq_t;
  marker_visible : array [slice_t] of boolean;
  calm : boolean;        -- the host has stopped injecting errors and resets

-- HELPERS

function visible_head() : ring_t;
begin
  -- The bank shows REC_HEAD 0 from a ring reset until the writer reloads it.
  if ring_drain then
    return 0;
  end;
  return head;
end;

function unread(index : ring_t) : boolean;
begin
  return index < visible_head();
end;

function ready() : boolean;
begin
  return copy_valid;
end;

-- A record leaves the path once, as visible or as lost, in the order its slice made it.
procedure settle(r : record_t);
begin
  if r.kind != PAD then
    assert r.seq = expect_seq[r.slice] "records of a slice settled out of order";
    expect_seq[r.slice] := 1 - expect_seq[r.slice];
  end;
  if r.kind = DATA then
    assert pending[r.slice] > 0 "record made visible or lost twice";
    pending[r.slice] := pending[r.slice] - 1;
  end;
end;

procedure lose_line(data : line_t);
begin
  for k : 0..LINE_RECORDS-1 do
    settle(data[k]);
  end;
end;

procedure deliver_line(data : line_t);
begin
  for k : 0..LINE_RECORDS-1 do
    settle(data[k]);
    if data[k].kind = MARK then
      if harvest_busy & data[k].epoch = epoch then
        marker_visible[data[k].slice] := true;
      end;
    end;
  end;
end;

function count_line(data : line_t; first : 0..LINE_RECORDS; last : 0..LINE_RECORDS; s : slice_t) : pending_t;
var total : pending_t;
begin
  total := 0;
  for k : 0..LINE_RECORDS-1 do
    if k >= first & k < last then
      if data[k].kind = DATA & data[k].slice = s then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Data records of the slice held anywhere on the path, each copy counted once
function held(s : slice_t) : pending_t;
var total : pending_t;
begin
  total := 0;
  for q : 0..QUEUE_DEPTH-1 do
    if q < queue_count[s] then
      if queue[s][q].kind = DATA then total := total + 1; end;
    end;
  end;
  for t : slice_t do
    for q : 0..LINK_DEPTH-1 do
      if q < fifo_count[t] then
        if fifo[t][q].kind = DATA & fifo[t][q].slice = s then total := total + 1; end;
      end;
    end;
  end;
  total := total + count_line(open_line, 0, open_count, s);
  for l : 0..STAGING_LINES-1 do
    if staging[l].state = FULL then
      total := total + count_line(staging[l].data, 0, LINE_RECORDS, s);
    elsif staging[l].state = ISSUED then
      if l = beat_slot then
        total := total + count_line(staging[l].data, beat, LINE_RECORDS, s);
      else
        total := total + count_line(staging[l].data, 0, LINE_RECORDS, s);
      end;
    end;
  end;
  for b : 0..MAX_OUTSTANDING-1 do
    if b < burst_count then
      total := total + count_line(burst[b].data, 0, burst[b].beats, s);
    end;
  end;
  return total;
end;

procedure end_harvest_done();
begin
  for s : slice_t do
    assert marker_visible[s] "harvest done before a marker is visible";
  end;
  harvest_busy := false;
  end_pending := false;
  undefine end_ahead;
end;

-- The line count to the last marker is dropped, so a stale line never ends a later
-- harvest. The harvest stays busy until its last marker is packed, so no slice gets a
-- harvest pulse while it still sweeps.
procedure fail_harvest();
begin
  if harvest_busy then
    harvest_failed := true;
    end_pending := false;
    undefine end_ahead;
    if forall t : slice_t do marker_seen[t] endforall then
      harvest_busy := false;
    end;
  end;
end;

procedure close_open_line();
begin
  for k : 0..LINE_RECORDS-1 do
    if k >= open_count then
      clear open_line[k];
      open_line[k].kind := PAD;
      undefine open_line[k].slice;
      undefine open_line[k].seq;
      undefine open_line[k].epoch;
    end;
  end;
  open_closed := true;
end;

-- START

startstate "reset"
begin
  for s : slice_t do
    for q : 0..QUEUE_DEPTH-1 do
      undefine queue[s][q];
    end;
    queue_count[s] := 0;
    next_seq[s] := 0;
    made[s] := 0;
    expect_seq[s] := 0;
    pending[s] := 0;
    credits[s] := LINK_DEPTH;
    credit_return[s] := 0;
    marker_due[s] := false;
    undefine marker_epoch[s];
    for q : 0..LINK_DEPTH-1 do
      undefine fifo[s][q];
    end;
    fifo_count[s] := 0;
    marker_visible[s] := false;
    marker_seen[s] := false;
  end;

  undefine open_line;
  open_count := 0;
  open_closed := false;

  for l : 0..STAGING_LINES-1 do
    staging[l].state := FREE;
    undefine staging[l].data;
  end;
  staging_used := 0;
  write_slot := 0;
  issue_slot := 0;
  beat_slot := 0;
  beat := 0;

  head := 0;
  outstanding := 0;
  for b : 0..MAX_OUTSTANDING-1 do
    undefine burst[b];
  end;
  burst_count := 0;
  axi_error := false;
  clearing := false;
  ring_drain := false;

  epoch := 0;
  harvest_busy := false;
  harvest_failed := false;
  end_pending := false;
  undefine end_ahead;

  bank_valid := true;
  copy_valid := true;
  tail_copy := 0;
  calm := false;
end;

-- SLICES

ruleset s : slice_t do

  -- Drops at a full victim queue are left to the slice model.
  rule "slice makes a record"
    ready() & queue_count[s] < QUEUE_DEPTH & made[s] < RECORDS
  ==>
  begin
    made[s] := made[s] + 1;
    queue[s][queue_count[s]].kind := DATA;
    queue[s][queue_count[s]].slice := s;
    queue[s][queue_count[s]].seq := next_seq[s];
    undefine queue[s][queue_count[s]].epoch;
    queue_count[s] := queue_count[s] + 1;
    next_seq[s] := 1 - next_seq[s];
    pending[s] := pending[s] + 1;
  end;

  rule "slice queues its marker"
    marker_due[s] & queue_count[s] < QUEUE_DEPTH
  ==>
  begin
    queue[s][queue_count[s]].kind := MARK;
    queue[s][queue_count[s]].slice := s;
    queue[s][queue_count[s]].seq := next_seq[s];
    queue[s][queue_count[s]].epoch := marker_epoch[s];
    next_seq[s] := 1 - next_seq[s];
    queue_count[s] := queue_count[s] + 1;
    marker_due[s] := false;
    undefine marker_epoch[s];
  end;

  rule "slice sends a record"
    queue_count[s] > 0 & credits[s] > 0
  ==>
  begin
    assert fifo_count[s] < LINK_DEPTH "record sent to a full receive FIFO";
    fifo[s][fifo_count[s]] := queue[s][0];
    fifo_count[s] := fifo_count[s] + 1;
    for q : 0..QUEUE_DEPTH-1 do
      if q < QUEUE_DEPTH-1 then
        queue[s][q] := queue[s][q+1];
      end;
    end;
    undefine queue[s][QUEUE_DEPTH-1];
    queue_count[s] := queue_count[s] - 1;
    credits[s] := credits[s] - 1;
  end;

  rule "credit returns to the slice"
    credit_return[s] > 0
  ==>
  begin
    assert credits[s] < LINK_DEPTH "credit beyond the receive FIFO depth";
    credits[s] := credits[s] + 1;
    credit_return[s] := credit_return[s] - 1;
  end;

-- PACKER

  rule "packer takes a record"
    fifo_count[s] > 0 & !open_closed
  ==>
  var r : record_t;
  begin
    r := fifo[s][0];
    for q : 0..LINK_DEPTH-2 do
      fifo[s][q] := fifo[s][q+1];
    end;
    undefine fifo[s][LINK_DEPTH-1];
    fifo_count[s] := fifo_count[s] - 1;
    credit_return[s] := credit_return[s] + 1;

    open_line[open_count] := r;
    open_count := open_count + 1;
    if open_count = LINE_RECORDS then
      open_closed := true;
    end;

    if r.kind = MARK then
      assert harvest_busy & r.epoch = epoch & !marker_seen[s] "marker of no running harvest";
      marker_seen[s] := true;
      if harvest_failed then
        if forall t : slice_t do marker_seen[t] endforall then
          harvest_busy := false;
        end;
      elsif forall t : slice_t do marker_seen[t] endforall then
        close_open_line();
        end_pending := true;
        end_ahead := outstanding;
        for l : 0..STAGING_LINES-1 do
          if staging[l].state = FULL then
            end_ahead := end_ahead + 1;
          end;
        end;
      end;
    end;
  end;

end;

rule "packer writes the line to staging"
  open_closed & staging_used < STAGING_LINES
==>
begin
  assert staging[write_slot].state = FREE "staging line written twice";
  staging[write_slot].state := FULL;
  staging[write_slot].data := open_line;
  staging_used := staging_used + 1;
  write_slot := (write_slot + 1) % STAGING_LINES;
  undefine open_line;
  open_count := 0;
  open_closed := false;
end;

-- AXI WRITER

rule "writer issues AW"
  staging[issue_slot].state = FULL
  & copy_valid & !axi_error & !clearing & !ring_drain
  & outstanding < MAX_OUTSTANDING
  & (head + outstanding + 1) % RING_SIZE != tail_copy
==>
var index : ring_t;
begin
  index := (head + outstanding) % RING_SIZE;
  assert !unread(index) "burst issued over a line the host has not read";
  staging[issue_slot].state := ISSUED;
  outstanding := outstanding + 1;
  issue_slot := (issue_slot + 1) % STAGING_LINES;

  assert burst_count < MAX_OUTSTANDING "AW beyond the outstanding limit";
  burst[burst_count].index := index;
  burst[burst_count].beats := 0;
  burst[burst_count].late := false;
  undefine burst[burst_count].data;
  burst_count := burst_count + 1;
end;

rule "writer sends a W beat"
  staging[beat_slot].state = ISSUED
==>
var target : 0..MAX_OUTSTANDING;
begin
  target := MAX_OUTSTANDING;
  for b : 0..MAX_OUTSTANDING-1 do
    if target = MAX_OUTSTANDING & b < burst_count then
      if burst[b].beats < LINE_RECORDS then
        target := b;
      end;
    end;
  end;
  assert target < MAX_OUTSTANDING "W beat without an address";
  burst[target].data[beat] := staging[beat_slot].data[beat];
  burst[target].beats := burst[target].beats + 1;

  if beat = LINE_RECORDS - 1 then
    -- the line is freed at its last beat, before its response
    staging[beat_slot].state := FREE;
    undefine staging[beat_slot].data;
    staging_used := staging_used - 1;
    beat_slot := (beat_slot + 1) % STAGING_LINES;
    beat := 0;
  else
    beat := beat + 1;
  end;
end;

-- HOST MEMORY

ruleset okay : boolean do
  rule "host returns a B response"
    burst_count > 0 & burst[0].beats = LINE_RECORDS & (okay | !calm)
  ==>
  var done : burst_t;
  var last : boolean;
  begin
    done := burst[0];
    if done.late then
      assert ring_drain "response from before the ring reset after REC_HEAD was reloaded";
    else
      assert !unread(done.index) "line written over one the host has not read";
    end;
    for b : 0..MAX_OUTSTANDING-2 do
      burst[b] := burst[b+1];
    end;
    undefine burst[MAX_OUTSTANDING-1];
    burst_count := burst_count - 1;

    assert outstanding > 0 "B response with no burst outstanding";
    last := false;
    if end_pending then
      if end_ahead = 0 then
        last := true;
      else
        end_ahead := end_ahead - 1;
      end;
    end;
    outstanding := outstanding - 1;

    if axi_error | clearing | ring_drain | !okay then
      if !(axi_error | clearing | ring_drain) then
        axi_error := true;
      end;
      lose_line(done.data);
      fail_harvest();
    else
      assert done.index = head "OKAY for a line other than the head";
      deliver_line(done.data);
      head := (head + 1) % RING_SIZE;
      if last then
        end_harvest_done();
      end;
    end;
  end;
end;

-- Ring indices are kept relative to the host's tail, so a read moves every other index down.
rule "host reads a line"
  visible_head() != 0
==>
begin
  head := (head + RING_SIZE - 1) % RING_SIZE;
  tail_copy := (tail_copy + RING_SIZE - 1) % RING_SIZE;
  for b : 0..MAX_OUTSTANDING-1 do
    if b < burst_count then
      burst[b].index := (burst[b].index + RING_SIZE - 1) % RING_SIZE;
    end;
  end;
end;

rule "REC_TAIL reaches the writer"
  copy_valid & tail_copy != 0
==>
begin
  tail_copy := 0;
end;

-- REGISTERS AND RESETS

rule "host starts a harvest"
  bank_valid & ready() & !harvest_busy
==>
begin
  epoch := (epoch + 1) % EPOCHS;
  harvest_busy := true;
  harvest_failed := false;
  for s : slice_t do
    assert !marker_due[s] "harvest pulse while a slice still sweeps";
    marker_seen[s] := false;
    marker_visible[s] := false;
    marker_due[s] := true;
    marker_epoch[s] := epoch;
  end;
end;

rule "host clears the AXI error"
  bank_valid & axi_error
==>
begin
  axi_error := false;
  clearing := true;
end;

rule "writer restarts after the drain"
  clearing & outstanding = 0
==>
begin
  clearing := false;
end;

rule "ring reset"
  !calm
==>
begin
  bank_valid := false;
  copy_valid := false;
  ring_drain := true;
  tail_copy := 0;
  -- Late bursts are never compared with the new ring, so their places are dropped.
  for b : 0..MAX_OUTSTANDING-1 do
    if b < burst_count then
      undefine burst[b].index;
      burst[b].late := true;
    end;
  end;
end;

rule "host configures the ring"
  !bank_valid
==>
begin
  bank_valid := true;
end;

rule "bank copies reach the clk side"
  bank_valid & !copy_valid
==>
begin
  copy_valid := true;
  tail_copy := 0;
end;

rule "writer reloads REC_HEAD"
  ring_drain & outstanding = 0 & copy_valid
==>
begin
  head := 0;
  ring_drain := false;
end;

rule "host stops injecting faults"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "credits match the receive FIFO"
  forall s : slice_t do
    credits[s] + fifo_count[s] + credit_return[s] = LINK_DEPTH
  endforall;

invariant "every data record in flight is held exactly once"
  forall s : slice_t do
    held(s) = pending[s]
  endforall;

invariant "one burst at the host per outstanding response"
  burst_count = outstanding;

liveness "harvest ends"
  !harvest_busy;

liveness "every queued record reaches the ring or is counted lost"
  forall s : slice_t do
    pending[s] = 0
  endforall;
