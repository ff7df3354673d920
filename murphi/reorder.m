-- reorder buffer between the lanes and the primitive link

const
  BANKS: 2;
  ROWS: 2;
  SLOTS: BANKS * ROWS;
  PRIMS: 12;
  LIMIT: 3;

type
  seq_n: 0..PRIMS;
  seq_t: 0..PRIMS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..1;
  depth_n: 0..SLOTS;
  depth_i: 0..SLOTS-1;
  pair_n: 0..2;
  pair_i: 0..1;
  limit_t: 1..LIMIT;
  count_n: 0..LIMIT;

  lane_queue: record
    count: depth_n;
    entry: array[depth_i] of seq_t;
  end;

  pair_t: record
    count: pair_n;
    entry: array[pair_i] of seq_t;
  end;

var
  allocated: seq_n;
  head: seq_n;
  sent: seq_n;
  lane: array[lane_t] of lane_queue;
  valid: array[slot_t] of boolean;
  sram: array[slot_t] of seq_t;
  read: pair_t;
  output: pair_t;
  outstanding: count_n;
  held: count_n;
  limit: limit_t;
  frozen: boolean;

function slot_of(n: seq_t): slot_t;
begin
  return n % SLOTS;
end;

function bank_of(n: seq_t): 0..BANKS-1;
begin
  return (n % SLOTS) % BANKS;
end;

function size_of(pattern: 0..5): 1..3;
begin
  return pattern < 2 ? 1 : (pattern < 5 ? 2 : 3);
end;

function quiet(): boolean;
begin
  return lane[0].count = 0 & lane[1].count = 0 & head = allocated
         & output.count = 0 & held = 0;
end;

procedure push(var q: lane_queue; n: seq_t);
begin
  q.entry[q.count] := n;
  q.count := q.count + 1;
end;

procedure pop(var q: lane_queue);
begin
  for i: depth_i do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure reset();
begin
  allocated := 0;
  head := 0;
  sent := 0;
  for l: lane_t do
    lane[l].count := 0;
    undefine lane[l].entry;
  end;
  for s: slot_t do
    valid[s] := false;
  end;
  undefine sram;
  read.count := 0;
  undefine read.entry;
  output.count := 0;
  undefine output.entry;
  outstanding := 0;
  held := 0;
  limit := LIMIT;
  frozen := false;
end;

startstate
begin
  reset();
end;

rule "core reset"
  quiet() & allocated = PRIMS
==>
begin
  reset();
end;

-- one face in API order, with lane 0 on edges 0 and 2 and lane 1 on edge 1, and the
-- slots packed when the face has fewer primitives
ruleset pattern: 0..5 do
  rule "allocate"
    allocated + size_of(pattern) <= PRIMS
    & allocated - head + size_of(pattern) <= SLOTS
  ==>
  begin
    switch pattern
    case 0:
      push(lane[0], allocated);
    case 1:
      push(lane[1], allocated);
    case 2:
      push(lane[0], allocated);
      push(lane[1], allocated + 1);
    case 3:
      push(lane[0], allocated);
      push(lane[0], allocated + 1);
    case 4:
      push(lane[1], allocated);
      push(lane[0], allocated + 1);
    case 5:
      push(lane[0], allocated);
      push(lane[1], allocated + 1);
      push(lane[0], allocated + 2);
    end;
    allocated := allocated + size_of(pattern);
  end;
end;

-- from here on the credit limit stays as it is, so a drain may not rely on a new write
rule "freeze limit"
  !frozen
==>
begin
  frozen := true;
end;

ruleset fire0: boolean; fire1: boolean; returned: 0..2; written: limit_t do
  rule "cycle"
    returned <= held
    & (fire0 -> lane[0].count > 0)
    & (fire1 -> lane[1].count > 0)
    & (frozen -> written = limit)
  ==>
  var
    write: array[lane_t] of boolean;
    room: 0..2;
    loaded: pair_t;
    next: seq_n;
    busy: array[0..BANKS-1] of boolean;
    taken: boolean;
  begin
    -- output registers are on the link in this cycle
    if output.count > 0 then
      assert outstanding + output.count <= limit "a send takes the outstanding count above the limit";
    end;
    for i: pair_i do
      if i < output.count then
        assert output.entry[i] = sent "primitive out of allocation order";
        sent := sent + 1;
      end;
    end;
    outstanding := outstanding + output.count - returned;
    held := held + output.count - returned;

    -- lane writes, lane 0 first on a bank conflict
    write[0] := fire0;
    write[1] := fire1;
    if fire0 & fire1 then
      if bank_of(lane[0].entry[0]) = bank_of(lane[1].entry[0]) then
        write[1] := false;
      end;
    end;
    for b: 0..BANKS-1 do
      busy[b] := false;
    end;
    for l: lane_t do
      if write[l] then
        busy[bank_of(lane[l].entry[0])] := true;
        assert !valid[slot_of(lane[l].entry[0])] "lane write over an undrained slot";
      end;
    end;

    -- load the output registers for the next cycle against the limit written now
    room := 0;
    if written > outstanding + 1 then
      room := 2;
    elsif written > outstanding then
      room := 1;
    end;
    loaded.count := 0;
    undefine loaded.entry;
    next := head;
    for i: pair_i do
      if loaded.count = i & i < room & next < allocated then
        taken := false;
        for j: pair_i do
          if j < read.count then
            if read.entry[j] = next then
              taken := true;
            end;
          end;
        end;
        for l: lane_t do
          if write[l] then
            if lane[l].entry[0] = next then
              taken := true;
              write[l] := false;
              pop(lane[l]);
            end;
          end;
        end;
        if taken then
          loaded.entry[i] := next;
          loaded.count := i + 1;
          valid[slot_of(next)] := false;
          undefine sram[slot_of(next)];
          next := next + 1;
        end;
      end;
    end;
    head := next;
    output := loaded;

    -- lane writes that were not bypassed go to the banks
    for l: lane_t do
      if write[l] then
        valid[slot_of(lane[l].entry[0])] := true;
        sram[slot_of(lane[l].entry[0])] := lane[l].entry[0];
        pop(lane[l]);
      end;
    end;

    -- read ahead in order on banks that no lane writes; unused reads are dropped
    read.count := 0;
    undefine read.entry;
    for i: pair_i do
      if read.count = i & head + i < allocated then
        if valid[slot_of(head + i)] & !busy[bank_of(head + i)] then
          assert sram[slot_of(head + i)] = head + i "bank holds another primitive";
          read.entry[i] := sram[slot_of(head + i)];
          read.count := i + 1;
        end;
      end;
    end;

    limit := written;
  end;
end;

invariant "allocation never overruns the drain"
  head <= allocated & allocated - head <= SLOTS;

invariant "the outstanding count matches the primitives the rasterizer holds"
  outstanding = held;

invariant "every primitive is sent once"
  quiet() -> sent = allocated;

invariant "sent primitives are counted"
  sent <= head & head - sent = output.count;

liveness "the buffer drains while credits return"
  quiet();

cover "credit limit written below the outstanding count"
  outstanding > limit;

cover "two primitives in one cycle"
  output.count = 2;
