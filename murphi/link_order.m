-- vertex beats against faces through the shared vertex register file

const
  SLOTS: 3;
  BEATS: 4;
  FACES: 3;
  SKID: 2;

type
  slot_t: 0..SLOTS-1;
  beat_n: 0..BEATS;
  face_n: 0..FACES;
  skid_n: 0..SKID;
  skid_i: 0..SKID-1;
  slot_set: array[slot_t] of boolean;
  tag_map: array[slot_t] of beat_n;

  -- tag is the beat number in API order, 0 for a slot never written
  beat_t: record
    slots: slot_set;
    tag: beat_n;
    mark: face_n;
  end;

  -- last is the slot of vertex 2, read again in cycle I + 1
  face_t: record
    slots: slot_set;
    last: slot_t;
    expect: tag_map;
    number: face_n;
    mark: beat_n;
  end;

var
  api: tag_map;
  beats_made: beat_n;
  faces_made: face_n;
  beat_out: beat_t;
  beat_pending: boolean;
  beat_valid: boolean;
  face_out: face_t;
  face_pending: boolean;
  face_valid: boolean;
  beat_older: boolean;

  vrf: tag_map;
  beats_accepted: beat_n;
  faces_accepted: face_n;
  beat_skid: array[skid_i] of beat_t;
  beat_count: skid_n;
  face_skid: array[skid_i] of face_t;
  face_count: skid_n;
  issue_valid: boolean;
  issue: face_t;
  second_valid: boolean;
  second_slot: slot_t;
  second_expect: beat_n;

function overlap(a: slot_set; b: slot_set): boolean;
begin
  return exists s: slot_t do a[s] & b[s] end;
end;

-- a beat waits for a face accepted before it, or in its cycle, that still reads its slots
function beat_blocked(b: beat_t): boolean;
begin
  if exists i: skid_i do
       i < face_count & face_skid[i].number <= b.mark & overlap(face_skid[i].slots, b.slots)
     end then
    return true;
  end;

  -- a write in cycle I is seen only from I + 1, so the face in cycle I holds just
  -- the slot it reads again, vertex 2
  return issue_valid & issue.number <= b.mark & b.slots[issue.last];
end;

-- a face waits for a beat accepted in an earlier cycle that writes one of its slots
function face_blocked(f: face_t): boolean;
begin
  return exists i: skid_i do
    i < beat_count & beat_skid[i].tag <= f.mark & overlap(beat_skid[i].slots, f.slots)
  end;
end;

function quiet(): boolean;
begin
  return !beat_pending & !face_pending & beat_count = 0 & face_count = 0
         & !issue_valid & !second_valid;
end;

-- marks stop mattering once every item they order against has gone
procedure normalize();
begin
  for i: skid_i do
    if i < beat_count then
      if !(exists j: skid_i do j < face_count & face_skid[j].number <= beat_skid[i].mark end)
         & !(issue_valid & issue.number <= beat_skid[i].mark) then
        beat_skid[i].mark := 0;
      end;
    end;
    if i < face_count then
      if !(exists j: skid_i do j < beat_count & beat_skid[j].tag <= face_skid[i].mark end) then
        face_skid[i].mark := 0;
      end;
    end;
  end;
end;

procedure reset();
begin
  for s: slot_t do
    api[s] := 0;
    vrf[s] := 0;
  end;
  beats_made := 0;
  faces_made := 0;
  undefine beat_out;
  beat_pending := false;
  beat_valid := false;
  undefine face_out;
  face_pending := false;
  face_valid := false;
  undefine beat_older;
  beats_accepted := 0;
  faces_accepted := 0;
  undefine beat_skid;
  beat_count := 0;
  undefine face_skid;
  face_count := 0;
  issue_valid := false;
  undefine issue;
  second_valid := false;
  undefine second_slot;
  undefine second_expect;
end;

startstate
begin
  reset();
end;

-- the producer starts over after a core reset once its beats have drained
rule "core reset"
  quiet() & beats_made = BEATS
==>
begin
  reset();
end;

-- next beat in API order, writing one or two slots
ruleset first: slot_t; other: slot_t do
  rule "make beat"
    !beat_pending & beats_made < BEATS & first <= other
  ==>
  begin
    beats_made := beats_made + 1;
    for s: slot_t do
      beat_out.slots[s] := (s = first | s = other);
      if beat_out.slots[s] then
        api[s] := beats_made;
      end;
    end;
    beat_out.tag := beats_made;
    undefine beat_out.mark;
    beat_pending := true;
    beat_valid := false;
    if face_pending then
      beat_older := false;
    end;
  end;
end;

-- next face in API order, naming two or three written slots
ruleset v0: slot_t; v1: slot_t; v2: slot_t do
  rule "make face"
    !face_pending & faces_made < FACES & v0 <= v1 & !(v0 = v1 & v1 = v2)
    & api[v0] != 0 & api[v1] != 0 & api[v2] != 0
  ==>
  begin
    faces_made := faces_made + 1;
    undefine face_out;
    for s: slot_t do
      face_out.slots[s] := (s = v0 | s = v1 | s = v2);
      if face_out.slots[s] then
        face_out.expect[s] := api[s];
      end;
    end;
    face_out.last := v2;
    face_out.number := faces_made;
    face_pending := true;
    face_valid := false;
    if beat_pending then
      beat_older := true;
    end;
  end;
end;

ruleset raise_beat: boolean; raise_face: boolean; allow: boolean do
  rule "cycle"
    !quiet()
    & (raise_beat -> beat_pending & !beat_valid)
    & (raise_face -> face_pending & !face_valid)
    & (!allow -> face_count > 0 & !issue_valid)
  ==>
  var
    face_now: boolean;
    beat_now: boolean;
    face_take: boolean;
    beat_take: boolean;
    head_beat: beat_t;
    head_face: face_t;
    write: boolean;
    load: boolean;
  begin
    -- link contract at the producer
    face_now := face_valid;
    if raise_face & !(beat_pending & beat_older & overlap(beat_out.slots, face_out.slots)) then
      face_now := true;
    end;
    face_take := face_now & face_count < SKID;
    beat_now := beat_valid;
    if raise_beat
       & (!(face_pending & !beat_older & overlap(beat_out.slots, face_out.slots)) | face_take) then
      beat_now := true;
    end;
    beat_take := beat_now & beat_count < SKID;

    -- register file reads in cycles I and I + 1
    if issue_valid then
      for s: slot_t do
        if issue.slots[s] then
          assert vrf[s] = issue.expect[s] "face reads the data that API order gives it";
        end;
      end;
    end;
    if second_valid then
      assert vrf[second_slot] = second_expect "vertex 2 read in cycle I + 1 is stale or early";
    end;

    -- decisions from the registered state
    write := false;
    if beat_count > 0 then
      head_beat := beat_skid[0];
      write := !beat_blocked(head_beat);
    end;
    load := false;
    if face_count > 0 & !issue_valid & allow then
      head_face := face_skid[0];
      load := !face_blocked(head_face);
    end;

    -- beat write
    if write then
      for s: slot_t do
        if head_beat.slots[s] then
          vrf[s] := head_beat.tag;
        end;
      end;
      for i: skid_i do
        if i + 1 < beat_count then
          beat_skid[i] := beat_skid[i + 1];
        end;
      end;
      beat_count := beat_count - 1;
      undefine beat_skid[beat_count];
    end;

    -- issue pipeline
    second_valid := issue_valid;
    if issue_valid then
      second_slot := issue.last;
      second_expect := issue.expect[issue.last];
    else
      undefine second_slot;
      undefine second_expect;
    end;
    issue_valid := load;
    if load then
      issue := head_face;
      undefine issue.mark;
      for i: skid_i do
        if i + 1 < face_count then
          face_skid[i] := face_skid[i + 1];
        end;
      end;
      face_count := face_count - 1;
      undefine face_skid[face_count];
    else
      undefine issue;
    end;

    -- acceptance; a face in the cycle of a beat counts as earlier
    if beat_take then
      beat_skid[beat_count] := beat_out;
      beat_skid[beat_count].mark := faces_accepted + (face_take ? 1 : 0);
      beat_count := beat_count + 1;
    end;
    if face_take then
      face_skid[face_count] := face_out;
      face_skid[face_count].mark := beats_accepted;
      face_count := face_count + 1;
      faces_accepted := faces_accepted + 1;
    end;
    if beat_take then
      beats_accepted := beats_accepted + 1;
    end;

    -- producer side of the transfers
    beat_valid := beat_now & !beat_take;
    if beat_take then
      beat_pending := false;
      undefine beat_out;
    end;
    face_valid := face_now & !face_take;
    if face_take then
      face_pending := false;
      undefine face_out;
    end;
    if !(beat_pending & face_pending) then
      undefine beat_older;
    end;

    normalize();
  end;
end;

invariant "beats are accepted in API order"
  beat_count > 0 -> beat_skid[0].tag = beats_accepted - beat_count + 1;

invariant "every beat write reaches the register file"
  quiet() -> forall s: slot_t do vrf[s] = api[s] end;

-- review case scaled to three slots: the beat writing slots 2 and 0 held for an
-- earlier face, and a later face naming 2, 0 and 1 waiting for that beat
cover "beat held for an earlier face while a later face waits for the beat"
  beat_count > 0
  & beat_skid[0].slots[SLOTS-1] & beat_skid[0].slots[0] & !beat_skid[0].slots[1]
  & exists i: skid_i do
      i < face_count & face_skid[i].number <= beat_skid[0].mark
      & (face_skid[i].slots[SLOTS-1] | face_skid[i].slots[0])
    end
  & exists j: skid_i do
      j < face_count & face_skid[j].number > beat_skid[0].mark
      & face_skid[j].slots[SLOTS-1] & face_skid[j].slots[0] & face_skid[j].slots[1]
      & face_skid[j].last = 1
    end;
