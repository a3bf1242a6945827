-- Slice pipeline S1 to S4, one rule firing per clock cycle

const
  SETS : 2;
  WAYS : 2;
  PAGES : 3;             -- all in set 0, so they evict each other; set 1 is only swept
  MAX_COUNT : 2;         -- saturation limit of an entry count
  QUEUE_DEPTH : 2;       -- victim queue

type
  set_t : 0..SETS-1;
  way_t : 0..WAYS-1;
  page_t : scalarset(PAGES);
  count_t : 0..MAX_COUNT;
  increment_t : 1..2;

  entry_t : record
    valid : boolean;
    page : page_t;
    old : boolean;       -- written before the last harvest pulse
    count : count_t;
  end;

  ways_t : array [way_t] of entry_t;

  kind_t : enum { IDLE, SNOOP, SWEEP };

  operation_t : record
    kind : kind_t;
    page : page_t;       -- SNOOP only
    set : set_t;
    increment : increment_t;
    match_one : boolean; -- set matches the write one cycle older, S4 only
    match_two : boolean; -- set matches the write two cycles older, S3 and S4
    data : ways_t;       -- read data, S3 and S4
  end;

  write_t : record
    valid : boolean;
    set : set_t;
    way : way_t;
    entry : entry_t;
  end;

var
  ram : array [set_t] of ways_t;
  s1 : operation_t;
  s2 : operation_t;
  s3 : operation_t;
  s4 : operation_t;
  forward_one : write_t;
  forward_two : write_t;

  -- The queue is first in, first out, so only its fill matters here. A record is
  -- accounted for when it is pushed.
  queue_count : 0..QUEUE_DEPTH;

  sweeping : boolean;
  swept : array [set_t] of boolean;
  no_page : page_t;      -- stays undefined, passed on idle cycles

-- HELPERS

procedure make_idle(var op : operation_t);
begin
  undefine op;
  op.kind := IDLE;
end;

procedure make_invalid(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

function is_old(e : entry_t) : boolean;
begin
  return e.valid & e.old;
end;

procedure age(var e : entry_t);
begin
  if !isundefined(e.valid) then
    if e.valid then
      e.old := true;
    end;
  end;
end;

function in_flight(op : operation_t; page : page_t) : count_t;
begin
  if op.kind = SNOOP & op.page = page then
    return op.increment;
  end;
  return 0;
end;

-- Every write of the page that is held in an entry or an operation
function held(page : page_t) : 0..32;
var total : 0..32;
begin
  total := 0;
  for s : set_t do
    for w : way_t do
      if ram[s][w].valid & ram[s][w].page = page then
        total := total + ram[s][w].count;
      end;
    end;
  end;
  total := total + in_flight(s1, page) + in_flight(s2, page) + in_flight(s3, page) + in_flight(s4, page);
  return total;
end;

function operations_ahead() : 0..3;
var total : 0..3;
begin
  total := 0;
  if s2.kind != IDLE then total := total + 1; end;
  if s3.kind != IDLE then total := total + 1; end;
  if s4.kind != IDLE then total := total + 1; end;
  return total;
end;

-- The next S2 slot is free when S1 is empty or merges into S2.
function merges() : boolean;
begin
  return s1.kind = SNOOP & s2.kind = SNOOP & s1.page = s2.page & s2.increment = 1;
end;

function sweep_enters() : boolean;
begin
  return sweeping
         & (s1.kind = IDLE | merges())
         & (exists s : set_t do !swept[s] endexists)
         & QUEUE_DEPTH - queue_count >= operations_ahead() + 1;
end;

-- START

startstate "reset"
begin
  for s : set_t do
    for w : way_t do
      make_invalid(ram[s][w]);
    end;
    swept[s] := true;
  end;
  make_idle(s1);
  make_idle(s2);
  make_idle(s3);
  make_idle(s4);
  undefine forward_one;
  forward_one.valid := false;
  undefine forward_two;
  forward_two.valid := false;
  queue_count := 0;
  sweeping := false;
  undefine no_page;
end;

-- CLOCK CYCLE

procedure cycle(snooped : boolean; var snoop : page_t; pop : boolean; harvest : boolean; pick : set_t);
  var view : ways_t;
  var write : write_t;
  var push : boolean;
  var hit : 0..WAYS;
  var victim : 0..WAYS;
  var room : boolean;
  var enters : boolean;
  var before : array [page_t] of 0..32;
  var recorded : array [page_t] of count_t;
  var dropped : array [page_t] of count_t;
  var offered : array [page_t] of count_t;
  var ram_before : ways_t;
  var next_s1 : operation_t;
  var next_s2 : operation_t;
  var next_s3 : operation_t;
  var next_s4 : operation_t;
  begin
    for p : page_t do
      before[p] := held(p);
      recorded[p] := 0;
      dropped[p] := 0;
      offered[p] := 0;
    end;
    room := queue_count < QUEUE_DEPTH;
    enters := sweep_enters();
    undefine write;
    write.valid := false;
    push := false;

    -- S4 view of the set through both forwarding registers
    if s4.kind != IDLE then
      for w : way_t do
        view[w] := s4.data[w];
        if s4.match_two & forward_two.valid & forward_two.way = w then
          view[w] := forward_two.entry;
        end;
        if s4.match_one & forward_one.valid & forward_one.way = w then
          view[w] := forward_one.entry;
        end;
      end;
    end;

    -- S4 snoop: hit, miss, eviction, saturation
    if s4.kind = SNOOP then
      hit := WAYS;
      for w : way_t do
        if view[w].valid & view[w].page = s4.page then
          hit := w;
        end;
      end;

      if hit < WAYS then
        if !is_old(view[hit]) & view[hit].count + s4.increment <= MAX_COUNT then
          write.valid := true;
          write.way := hit;
          write.entry := view[hit];
          write.entry.count := view[hit].count + s4.increment;
        else
          -- saturation or an old-epoch hit: the old entry leaves as a record
          victim := hit;
        end;
      else
        victim := WAYS;
        for w : way_t do
          if victim = WAYS & !view[w].valid then
            victim := w;
          end;
        end;
        for w : way_t do
          if victim = WAYS & is_old(view[w]) then
            victim := w;
          end;
        end;
        if victim = WAYS then
          victim := 0;
          for w : way_t do
            if view[w].count < view[victim].count then
              victim := w;
            end;
          end;
        end;
      end;

      if !write.valid then
        if view[victim].valid & !room then
          dropped[s4.page] := s4.increment;
        else
          if view[victim].valid then
            push := true;
            recorded[view[victim].page] := view[victim].count;
          end;
          write.valid := true;
          write.way := victim;
          write.entry.valid := true;
          write.entry.page := s4.page;
          write.entry.old := false;
          write.entry.count := s4.increment;
        end;
      end;
    end;

    -- S4 sweep: clear one old-epoch way
    if s4.kind = SWEEP then
      victim := WAYS;
      for w : way_t do
        if victim = WAYS & is_old(view[w]) then
          victim := w;
        end;
      end;
      if victim < WAYS then
        assert room "sweep record found the victim queue full";
        push := true;
        recorded[view[victim].page] := view[victim].count;
        write.valid := true;
        write.way := victim;
        make_invalid(write.entry);
      end;
    end;

    if write.valid then
      write.set := s4.set;
      view[write.way] := write.entry;
    end;

    -- A sweep operation still in flight would act under the next harvest without a
    -- reserved queue slot, so the marker also waits for the pipeline to hold none.
    if sweeping & (forall s : set_t do swept[s] endforall) & !push & room
       & s2.kind != SWEEP & s3.kind != SWEEP & s4.kind != SWEEP then
      for s : set_t do
        for w : way_t do
          assert !is_old(ram[s][w]) "marker sent before an old-epoch entry is flushed";
        end;
      end;
      push := true;
      sweeping := false;
    end;

    -- mark the set when it keeps no old-epoch way
    if s4.kind != IDLE & sweeping then
      if forall w : way_t do !is_old(view[w]) endforall then
        swept[s4.set] := true;
      end;
    end;

    -- write edge
    if s2.kind != IDLE then
      ram_before := ram[s2.set];
    end;
    if write.valid then
      ram[write.set][write.way] := write.entry;
    end;
    forward_two := forward_one;
    forward_one := write;

    -- victim queue
    if pop & queue_count > 0 then
      queue_count := queue_count - 1;
    end;
    if push then
      assert queue_count < QUEUE_DEPTH "record pushed into a full victim queue";
      queue_count := queue_count + 1;
    end;

    -- pipeline advance, S2 reads the RAM before this edge's write
    next_s4 := s3;
    if s3.kind != IDLE then
      next_s4.match_one := s4.kind != IDLE & s4.set = s3.set;
    end;

    if s2.kind != IDLE then
      next_s3 := s2;
      next_s3.data := ram_before;
      next_s3.match_two := s4.kind != IDLE & s4.set = s2.set;
      if merges() then
        next_s3.increment := 2;
      end;
    else
      make_idle(next_s3);
    end;

    if enters then
      make_idle(next_s2);
      next_s2.kind := SWEEP;
      next_s2.set := pick;
    elsif s1.kind = SNOOP & !merges() then
      next_s2 := s1;
    else
      make_idle(next_s2);
    end;

    make_idle(next_s1);
    if snooped then
      next_s1.kind := SNOOP;
      next_s1.page := snoop;
      next_s1.set := 0;
      next_s1.increment := 1;
      offered[snoop] := 1;
    end;

    s1 := next_s1;
    s2 := next_s2;
    s3 := next_s3;
    s4 := next_s4;

    -- harvest pulse
    if harvest then
      -- Epochs are kept relative to the current one, so the pulse ages every copy.
      for w : way_t do
        for s : set_t do
          age(ram[s][w]);
        end;
        age(s3.data[w]);
        age(s4.data[w]);
      end;
      age(forward_one.entry);
      age(forward_two.entry);
      sweeping := true;
      for s : set_t do
        swept[s] := false;
      end;
    end;

    for p : page_t do
      assert held(p) + recorded[p] + dropped[p] = before[p] + offered[p] "a write counted twice or lost";
    end;
  end;

ruleset snoop : page_t; pop : boolean; harvest : boolean; pick : set_t do
  rule "snoop cycle"
    (!harvest | !sweeping)
    & (pick = 0 | sweep_enters() & !swept[pick])
    & (!sweep_enters() | !swept[pick])
  ==>
  var page : page_t;
  begin
    page := snoop;
    cycle(true, page, pop, harvest, pick);
  end;
end;

ruleset pop : boolean; harvest : boolean; pick : set_t do
  rule "idle cycle"
    (!harvest | !sweeping)
    & (pick = 0 | sweep_enters() & !swept[pick])
    & (!sweep_enters() | !swept[pick])
  ==>
  begin
    cycle(false, no_page, pop, harvest, pick);
  end;
end;

-- PROPERTIES

liveness "sweep ends"
  !sweeping;

invariant "a page sits in at most one way"
  forall s : set_t do
    forall w : way_t do
      forall v : way_t do
        (w != v & ram[s][w].valid & ram[s][v].valid) -> ram[s][w].page != ram[s][v].page
      endforall
    endforall
  endforall;
