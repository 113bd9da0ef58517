-- AXI4 messages of one bus as a slice sees them, one engine holding both ids

const
  -- 0 settled rules
  -- 1 one lost count per row, allocation resumes as soon as an entry frees
  -- 2 one drop count in the write tracker, used ahead of the held signature
  -- 3 W pointer steps over allocated entries only
  -- 4 a dropped AW gets its lost W-done at once, ahead of queued AWs of its id
  VARIANT: 0;

  LIVE: 4;
  ENTRIES: 2;
  -- the write tracker's AW queue, small enough to overflow
  AW_DEPTH: 1;
  IDS: 2;
  READ_BEATS: 2;

type
  -- one name more than LIVE, so that a new transaction can always take a name
  -- that no stale reference still holds
  Txn: scalarset(LIVE + 1);
  Id: 0..IDS - 1;
  Dir: enum {Rd, Wr};
  Entry: 0..ENTRIES - 1;
  Count: 0..LIVE;
  Slot: 0..LIVE - 1;
  Kind: enum {Completed, Orphan, Overflow, Untracked};

  TxnQueue: record
    n: Count;
    q: array [Slot] of Txn;
  end;

  WriteDone: record
    id: Id;
    sig: Txn;
    lost: boolean;
  end;

  Rec: record
    kind: Kind;
    txn: Txn;
    sig: Txn;
    sig_bad: boolean;
    sig_lost: boolean;
  end;

var
  -- bus, as ghost state
  txn: array [Txn] of record
    live: boolean;
    dir: Dir;
    id: Id;
    req: boolean;
    data: boolean;
    beats: 0..READ_BEATS;
    lost: boolean;
    dropped: boolean;
  end;
  pending: array [Dir] of array [Id] of TxnQueue;
  writes: TxnQueue;
  live: Count;

  -- engine
  enabled: boolean;
  row: array [Dir] of array [Id] of record
    count: 0..ENTRIES;
    head: Entry;
    tail: Entry;
    lost: Count;
    taken: Count;
    sig_any: boolean;
    sig_bad: boolean;
    sig: Txn;
  end;
  entry: array [Entry] of record
    busy: boolean;
    txn: Txn;
    ahead: Count;
    next: Entry;
    taken: boolean;
    wsig: Txn;
    sig_lost: boolean;
  end;
  wdone: record
    n: Count;
    q: array [Slot] of WriteDone;
  end;

  -- write tracker
  awq: record
    n: 0..AW_DEPTH;
    id: array [0..AW_DEPTH - 1] of Id;
    skip: array [0..AW_DEPTH - 1] of Count;
    owed: array [0..AW_DEPTH - 1] of Count;
  end;
  awq_trail: Count;
  hold_valid: boolean;
  hold_sig: Txn;
  hold_before: Count;
  drop_after: Count;

-- queues

procedure Push(var queue: TxnQueue; t: Txn);
begin
  assert queue.n < LIVE "transaction queue overflow";
  queue.q[queue.n] := t;
  queue.n := queue.n + 1;
end;

procedure Pop(var queue: TxnQueue);
begin
  for k: Slot do
    if k + 1 < queue.n then
      queue.q[k] := queue.q[k + 1];
    end;
  end;
  queue.n := queue.n - 1;
  undefine queue.q[queue.n];
end;

procedure SendWriteDone(i: Id; t: Txn);
begin
  assert wdone.n < LIVE "W-done queue overflow";
  wdone.q[wdone.n].id := i;
  wdone.q[wdone.n].lost := false;
  wdone.q[wdone.n].sig := t;
  wdone.n := wdone.n + 1;
end;

procedure SendLostWriteDone(i: Id);
begin
  assert wdone.n < LIVE "W-done queue overflow";
  wdone.q[wdone.n].id := i;
  wdone.q[wdone.n].lost := true;
  wdone.n := wdone.n + 1;
end;

procedure DropWriteDone(k: Slot);
begin
  for m: Slot do
    if m >= k & m + 1 < wdone.n then
      wdone.q[m] := wdone.q[m + 1];
    end;
  end;
  wdone.n := wdone.n - 1;
  undefine wdone.q[wdone.n];
end;

function FirstWriteDone(i: Id): Count;
var
  found: Count;
begin
  found := LIVE;
  for k: Slot do
    if found = LIVE & k < wdone.n then
      if wdone.q[k].id = i then
        found := k;
      end;
    end;
  end;
  return found;
end;

-- reset and disable

procedure ClearMonitor();
begin
  for d: Dir do
    for i: Id do
      row[d][i].count := 0;
      undefine row[d][i].head;
      undefine row[d][i].tail;
      row[d][i].lost := 0;
      row[d][i].taken := 0;
      row[d][i].sig_any := false;
      row[d][i].sig_bad := false;
      undefine row[d][i].sig;
    end;
  end;
  for e: Entry do
    entry[e].busy := false;
    undefine entry[e].txn;
    undefine entry[e].ahead;
    undefine entry[e].next;
    undefine entry[e].taken;
    undefine entry[e].wsig;
    undefine entry[e].sig_lost;
  end;
  wdone.n := 0;
  undefine wdone.q;
  awq.n := 0;
  undefine awq.id;
  undefine awq.skip;
  undefine awq.owed;
  awq_trail := 0;
  hold_valid := false;
  undefine hold_sig;
  hold_before := 0;
  drop_after := 0;
end;

-- write tracker

procedure TrackAddress(i: Id; t: Txn);
var
  youngest: 0..AW_DEPTH;
begin
  if hold_valid | drop_after > 0 then
    if VARIANT = 2 & drop_after > 0 then
      SendLostWriteDone(i);
      drop_after := drop_after - 1;
    elsif hold_valid & hold_before > 0 then
      cover true "AW before a held signature gets a lost W-done";
      SendLostWriteDone(i);
      hold_before := hold_before - 1;
    elsif hold_valid then
      SendWriteDone(i, hold_sig);
      hold_valid := false;
      undefine hold_sig;
    else
      SendLostWriteDone(i);
      drop_after := drop_after - 1;
    end;

  -- a full AW queue drops the AW and skips its burst later; its lost W-done
  -- follows the youngest queued AW of its id, or goes at once without one
  elsif awq.n = AW_DEPTH then
    assert awq_trail < LIVE "AW drop count overflow";
    youngest := AW_DEPTH;
    for k: 0..AW_DEPTH - 1 do
      if k < awq.n then
        if awq.id[k] = i then
          youngest := k;
        end;
      end;
    end;
    if VARIANT = 4 | youngest = AW_DEPTH then
      SendLostWriteDone(i);
    else
      cover true "lost W-done held behind a queued AW of its id";
      awq.owed[youngest] := awq.owed[youngest] + 1;
    end;
    awq_trail := awq_trail + 1;
    txn[t].dropped := true;
  else
    awq.id[awq.n] := i;
    awq.skip[awq.n] := awq_trail;
    awq.owed[awq.n] := 0;
    awq_trail := 0;
    awq.n := awq.n + 1;
  end;
end;

procedure TrackBurst(t: Txn);
begin
  if awq.n > 0 | awq_trail > 0 then
    if awq.n = 0 then
      awq_trail := awq_trail - 1;
    elsif awq.skip[0] > 0 then
      awq.skip[0] := awq.skip[0] - 1;
    else
      SendWriteDone(awq.id[0], t);
      for k: Count do
        if k < awq.owed[0] then
          SendLostWriteDone(awq.id[0]);
        end;
      end;
      for k: 0..AW_DEPTH - 1 do
        if k + 1 < awq.n then
          awq.id[k] := awq.id[k + 1];
          awq.skip[k] := awq.skip[k + 1];
          awq.owed[k] := awq.owed[k + 1];
        end;
      end;
      awq.n := awq.n - 1;
      undefine awq.id[awq.n];
      undefine awq.skip[awq.n];
      undefine awq.owed[awq.n];
    end;
  elsif !hold_valid then
    hold_valid := true;
    hold_sig := t;
    if VARIANT != 2 then
      hold_before := drop_after;
      drop_after := 0;
    end;
  else
    assert drop_after < LIVE "drop count overflow";
    drop_after := drop_after + 1;
    txn[t].dropped := true;
    cover hold_before > 0 "drops on both sides of the held signature";
  end;
end;

-- engine

procedure Request(d: Dir; i: Id; t: Txn);
var
  e: Entry;
  found: boolean;
begin
  found := false;
  for f: Entry do
    if !found & !entry[f].busy then
      e := f;
      found := true;
    end;
  end;

  if found then
    entry[e].busy := true;
    entry[e].txn := t;
    entry[e].taken := false;
    entry[e].sig_lost := false;
    if VARIANT = 1 then
      entry[e].ahead := 0;
    else
      entry[e].ahead := row[d][i].lost;
      row[d][i].lost := 0;
      cover entry[e].ahead > 0 & d = Wr "write allocated behind a lost write";
    end;
    if row[d][i].count = 0 then
      row[d][i].head := e;
    else
      entry[row[d][i].tail].next := e;
    end;
    row[d][i].tail := e;
    row[d][i].count := row[d][i].count + 1;
    txn[t].lost := false;
  else
    assert row[d][i].lost < LIVE "lost count overflow";
    row[d][i].lost := row[d][i].lost + 1;
    txn[t].lost := true;
  end;
end;

-- a lost write leaves its W-done behind in the queue or has had it discarded
procedure RetireLostWrite(i: Id);
var
  k: Count;
begin
  if VARIANT = 3 then
    return;
  end;
  if row[Wr][i].taken > 0 then
    row[Wr][i].taken := row[Wr][i].taken - 1;
  else
    k := FirstWriteDone(i);
    assert k < LIVE "B of a lost write finds no W-done";
    DropWriteDone(k);
    cover true "B of a lost write removes its queued W-done";
  end;
end;

procedure Respond(d: Dir; i: Id; var rec: Rec);
var
  e: Entry;
  k: Count;
  lost_first: boolean;
begin
  if row[d][i].count > 0 then
    e := row[d][i].head;
    lost_first := VARIANT != 1 & entry[e].ahead > 0;
  else
    lost_first := false;
  end;

  if lost_first then
    entry[e].ahead := entry[e].ahead - 1;
    rec.kind := Untracked;
    if d = Wr then
      RetireLostWrite(i);
    end;

  elsif row[d][i].count > 0 then
    rec.kind := Completed;
    rec.txn := entry[e].txn;
    if d = Wr then
      if entry[e].taken then
        if VARIANT != 3 then
          row[Wr][i].taken := row[Wr][i].taken - 1;
        end;
      else
        k := FirstWriteDone(i);
        assert k < LIVE "B finds no W-done";
        cover true "B takes its signature from the W-done queue";
        entry[e].sig_lost := wdone.q[k].lost;
        if !wdone.q[k].lost then
          entry[e].wsig := wdone.q[k].sig;
        end;
        DropWriteDone(k);
      end;
      rec.sig_lost := entry[e].sig_lost;
      if !entry[e].sig_lost then
        rec.sig := entry[e].wsig;
      end;
    end;
    if row[d][i].count = 1 then
      undefine row[d][i].head;
      undefine row[d][i].tail;
    else
      row[d][i].head := entry[e].next;
    end;
    row[d][i].count := row[d][i].count - 1;
    entry[e].busy := false;
    undefine entry[e].txn;
    undefine entry[e].ahead;
    undefine entry[e].next;
    undefine entry[e].taken;
    undefine entry[e].wsig;
    undefine entry[e].sig_lost;

  elsif row[d][i].lost > 0 then
    row[d][i].lost := row[d][i].lost - 1;
    rec.kind := Untracked;
    if d = Wr then
      RetireLostWrite(i);
    end;

  else
    rec.kind := Orphan;
  end;

  if d = Rd then
    rec.sig_bad := row[Rd][i].sig_bad;
    if !row[Rd][i].sig_bad then
      rec.sig := row[Rd][i].sig;
    end;
    row[Rd][i].sig_any := false;
    row[Rd][i].sig_bad := false;
    undefine row[Rd][i].sig;
  end;
end;

procedure FoldOrphan(i: Id);
begin
  row[Rd][i].sig_bad := true;
  undefine row[Rd][i].sig;
  row[Rd][i].sig_any := true;
end;

procedure Fold(i: Id; t: Txn);
begin
  if !row[Rd][i].sig_any then
    row[Rd][i].sig := t;
  elsif !row[Rd][i].sig_bad then
    if row[Rd][i].sig != t then
      row[Rd][i].sig_bad := true;
      undefine row[Rd][i].sig;
    end;
  end;
  row[Rd][i].sig_any := true;
end;

-- position of the write that the row's next W-done belongs to
function WriteDoneTarget(i: Id; var e: Entry; var lost: boolean): boolean;
var
  position: Count;
  walk: Entry;
  found: boolean;
begin
  found := false;
  if VARIANT = 3 then
    if row[Wr][i].count > 0 then
      walk := row[Wr][i].head;
      for k: Entry do
        if !found & k < row[Wr][i].count then
          if !entry[walk].taken then
            e := walk;
            lost := false;
            found := true;
          elsif k + 1 < row[Wr][i].count then
            walk := entry[walk].next;
          end;
        end;
      end;
    end;
    return found;
  end;

  position := row[Wr][i].taken;
  if row[Wr][i].count > 0 then
    walk := row[Wr][i].head;
    for k: Entry do
      if !found & k < row[Wr][i].count then
        if VARIANT != 1 & position < entry[walk].ahead then
          lost := true;
          found := true;
        else
          if VARIANT != 1 then
            position := position - entry[walk].ahead;
          end;
          if position = 0 then
            e := walk;
            lost := false;
            found := true;
          else
            position := position - 1;
            if k + 1 < row[Wr][i].count then
              walk := entry[walk].next;
            end;
          end;
        end;
      end;
    end;
  end;
  if !found & position < row[Wr][i].lost then
    lost := true;
    found := true;
  end;
  return found;
end;

-- record checks against the bus

procedure CheckOwn(var rec: Rec; b: Txn);
begin
  if txn[b].lost then
    assert rec.kind = Untracked "untracked request completed as tracked";
  else
    assert rec.kind = Completed "tracked request not completed";
    assert rec.txn = b "record holds another request's fields";
  end;

  if txn[b].dir = Rd then
    assert !rec.sig_bad "read signature folds another burst";
    assert rec.sig = b "read signature of another burst";
  elsif rec.kind = Completed then
    if rec.sig_lost then
      cover true "record with its signature lost";
      assert txn[b].dropped "signature flagged lost but was not dropped";
    else
      assert !txn[b].dropped "dropped signature reported as present";
      assert !isundefined(rec.sig) "write signature missing";
      assert rec.sig = b "write signature of another burst";
    end;
  end;
end;

procedure Retire(b: Txn);
begin
  undefine txn[b];
  txn[b].live := false;
  live := live - 1;
end;

-- start

startstate
begin
  for t: Txn do
    undefine txn[t];
    txn[t].live := false;
  end;
  for d: Dir do
    for i: Id do
      pending[d][i].n := 0;
      undefine pending[d][i].q;
    end;
  end;
  writes.n := 0;
  undefine writes.q;
  live := 0;
  enabled := false;
  ClearMonitor();
end;

-- engine enable

rule "enable"
  !enabled & live = 0
==>
begin
  ClearMonitor();
  enabled := true;
end;

rule "disable"
  enabled
==>
begin
  enabled := false;
  ClearMonitor();
end;

-- read requests and data

ruleset i: Id; t: Txn; len: 1..READ_BEATS do
  rule "AR"
    live < LIVE & !txn[t].live
  ==>
  begin
    txn[t].live := true;
    txn[t].dir := Rd;
    txn[t].id := i;
    txn[t].req := true;
    txn[t].data := false;
    txn[t].beats := len;
    txn[t].lost := false;
    txn[t].dropped := false;
    live := live + 1;
    Push(pending[Rd][i], t);
    if enabled then
      Request(Rd, i, t);
    end;
  end;
end;

ruleset i: Id do
  rule "R"
    pending[Rd][i].n > 0
  ==>
  var
    b: Txn;
    rec: Rec;
  begin
    cover enabled & row[Rd][1 - i].sig_any "R bursts of two ids interleaved";
    b := pending[Rd][i].q[0];
    txn[b].beats := txn[b].beats - 1;
    if enabled then
      Fold(i, b);
    end;
    if txn[b].beats = 0 then
      if enabled then
        Respond(Rd, i, rec);
        CheckOwn(rec, b);
      end;
      Pop(pending[Rd][i]);
      Retire(b);
    end;
  end;

  rule "orphan R"
    pending[Rd][i].n = 0
  ==>
  var
    rec: Rec;
  begin
    if enabled then
      FoldOrphan(i);
      Respond(Rd, i, rec);
      assert rec.kind = Orphan "orphan R completed a request";
      cover true "orphan R";
    end;
  end;
end;

-- write requests and data

-- AW of the oldest write whose W burst came first
rule "AW after its W"
  writes.n > 0 & !txn[writes.q[0]].req
==>
var
  t: Txn;
begin
  t := writes.q[0];
  txn[t].req := true;
  Push(pending[Wr][txn[t].id], t);
  Pop(writes);
  if enabled then
    TrackAddress(txn[t].id, t);
    Request(Wr, txn[t].id, t);
  end;
end;

ruleset i: Id; t: Txn do
  rule "AW"
    live < LIVE & !txn[t].live & (writes.n = 0 | txn[writes.q[0]].req)
  ==>
  begin
    txn[t].live := true;
    txn[t].dir := Wr;
    txn[t].id := i;
    txn[t].req := true;
    txn[t].data := false;
    txn[t].beats := 0;
    txn[t].lost := false;
    txn[t].dropped := false;
    live := live + 1;
    Push(pending[Wr][i], t);
    Push(writes, t);
    if enabled then
      TrackAddress(i, t);
      Request(Wr, i, t);
    end;
  end;

  -- W burst ahead of its AW
  rule "early W"
    live < LIVE & !txn[t].live & (writes.n = 0 | !txn[writes.q[0]].req)
  ==>
  begin
    txn[t].live := true;
    txn[t].dir := Wr;
    txn[t].id := i;
    txn[t].req := false;
    txn[t].data := true;
    txn[t].beats := 0;
    txn[t].lost := false;
    txn[t].dropped := false;
    live := live + 1;
    Push(writes, t);
    if enabled then
      TrackBurst(t);
    end;
  end;
end;

rule "W"
  writes.n > 0 & txn[writes.q[0]].req
==>
var
  t: Txn;
begin
  t := writes.q[0];
  txn[t].data := true;
  Pop(writes);
  if enabled then
    TrackBurst(t);
  end;
end;

ruleset i: Id do
  rule "B"
    pending[Wr][i].n > 0 & txn[pending[Wr][i].q[0]].data
  ==>
  var
    b: Txn;
    rec: Rec;
  begin
    b := pending[Wr][i].q[0];
    if enabled then
      Respond(Wr, i, rec);
      CheckOwn(rec, b);
    end;
    Pop(pending[Wr][i]);
    Retire(b);
  end;

  rule "orphan B"
    pending[Wr][i].n = 0
  ==>
  var
    rec: Rec;
  begin
    if enabled then
      Respond(Wr, i, rec);
      assert rec.kind = Orphan "orphan B completed a request";
      cover true "orphan B";
    end;
  end;
end;

-- W-done port

function HasTarget(i: Id): boolean;
var
  e: Entry;
  lost: boolean;
begin
  return WriteDoneTarget(i, e, lost);
end;

-- the settled rules never queue a W-done ahead of its AW, so only the
-- variant that skips lost writes is allowed to wait
rule "take W-done"
  enabled & wdone.n > 0 & (VARIANT != 3 | HasTarget(wdone.q[0].id))
==>
var
  i: Id;
  e: Entry;
  lost: boolean;
begin
  i := wdone.q[0].id;
  assert WriteDoneTarget(i, e, lost) "W-done ahead of its AW";
  cover lost "W-done of a lost write discarded";
  cover lost & row[Wr][i].count > 0 "W-done of a lost write discarded ahead of an allocated one";
  if !lost then
    entry[e].taken := true;
    entry[e].sig_lost := wdone.q[0].lost;
    if !wdone.q[0].lost then
      entry[e].wsig := wdone.q[0].sig;
    end;
  end;
  if VARIANT != 3 then
    row[Wr][i].taken := row[Wr][i].taken + 1;
  end;
  DropWriteDone(0);
end;

-- properties

invariant "engine and tracker empty on an idle bus"
  (enabled & live = 0) ->
  (wdone.n = 0 & awq.n = 0 & awq_trail = 0 & !hold_valid & hold_before = 0 & drop_after = 0 &
   forall e: Entry do !entry[e].busy end &
   forall d: Dir do forall i: Id do
     row[d][i].count = 0 & row[d][i].lost = 0 & row[d][i].taken = 0 & !row[d][i].sig_any
   end end);

liveness "W-done queue drains"
  wdone.n = 0;
