-- one match engine holding two ids, cycle by cycle from the steering register to E4

const
  -- 0 settled rules
  -- 1 steering counts only the beats in E0 to E4 against the staging lane
  -- 2 E1 selects against E2 only
  -- 3 an AW that its word does not allocate leaves its row as it is, and a
  --   W-done head with no write to land on waits for one
  VARIANT: 0;

  LIVE: 3;
  ENTRIES: 2;
  IDS: 2;
  READ_BEATS: 2;
  LANE: 3;
  QUEUE: 2;
  READS: true;
  WRITES: true;
  LATE_WDONE: true;
  UNALLOCATED: true;

type
  Txn: scalarset(LIVE + 1);
  Id: scalarset(IDS);
  Dir: enum {Rd, Wr};
  Entry: 0..ENTRIES - 1;
  Count: 0..LIVE;
  Slot: 0..LIVE - 1;
  Place: 0..QUEUE - 1;
  Stage: enum {S, E0, E1, E2, E3, E4};
  Class: enum {AwBeat, ArBeat, RBeat, RLastBeat, BBeat};
  Kind: enum {Completed, Orphan, Overflow, Untracked};
  Send: enum {Idle, SendAr, SendAw, SendR, SendB};

  TxnQueue: record
    n: Count;
    q: array [Slot] of Txn;
  end;

  WriteDone: record
    id: Id;
    sig: Txn;
  end;

  Row: record
    count: 0..ENTRIES;
    head: Entry;
    tail: Entry;
    lost_head: Count;
    sig_any: boolean;
    sig_bad: boolean;
    sig: Txn;
  end;

  -- state written at the end of E1 or by the W-done port
  Flops: record
    after: array [Dir] of array [Id] of Count;
    link: array [Entry] of Entry;
    succ: array [Entry] of boolean;
    lost: array [Entry] of Count;
    free: array [Entry] of boolean;
    pointer: array [Id] of record
      entry: Entry;
      skip: Count;
    end;
    queue: record
      n: 0..QUEUE;
      q: array [Place] of WriteDone;
      fresh: boolean;
    end;
    signature: array [Entry] of record
      sig: Txn;
      lost: boolean;
    end;
  end;

  Rec: record
    kind: Kind;
    txn: Txn;
    sig: Txn;
    sig_bad: boolean;
    sig_lost: boolean;
  end;

  Beat: record
    valid: boolean;
    class: Class;
    id: Id;
    txn: Txn;
    excused: boolean;
    read: Row;
    row: Row;
    entry: Entry;
    unallocated: boolean;
    alloc: boolean;
    pop: boolean;
    queued: boolean;
    emit: boolean;
    rec: Rec;
    expect: Rec;
  end;

var
  -- bus, as ghost state
  txn: array [Txn] of record
    live: boolean;
    dir: Dir;
    id: Id;
    beats: 0..READ_BEATS;
    lost: boolean;
    wdone: boolean;
    late: boolean;
    responded: boolean;
    recorded: boolean;
  end;
  pending: array [Dir] of array [Id] of TxnQueue;
  awaiting_done: TxnQueue;
  live: Count;

  -- engine
  stage: array [Stage] of Beat;
  table: array [Dir] of array [Id] of Row;
  store: array [Entry] of Txn;
  engine: Flops;
  lane: 0..LANE;

  -- one-beat-at-a-time reference, as ghost state
  ref_table: array [Dir] of array [Id] of Row;
  ref_store: array [Entry] of Txn;
  reference: Flops;

-- helpers

function DirOf(c: Class): Dir;
begin
  if c = AwBeat | c = BBeat then
    return Wr;
  end;
  return Rd;
end;

procedure Push(var list: TxnQueue; t: Txn);
begin
  assert list.n < LIVE "transaction queue overflow";
  list.q[list.n] := t;
  list.n := list.n + 1;
end;

procedure Pop(var list: TxnQueue);
begin
  for k: Slot do
    if k + 1 < list.n then
      list.q[k] := list.q[k + 1];
    end;
  end;
  list.n := list.n - 1;
  undefine list.q[list.n];
end;

procedure RemoveDone(var f: Flops; k: Place);
begin
  for m: Place do
    if m >= k & m + 1 < f.queue.n then
      f.queue.q[m] := f.queue.q[m + 1];
    end;
  end;
  f.queue.n := f.queue.n - 1;
  undefine f.queue.q[f.queue.n];
end;

function FirstDone(var f: Flops; i: Id): 0..QUEUE;
var
  found: 0..QUEUE;
begin
  found := QUEUE;
  for k: Place do
    if found = QUEUE & k < f.queue.n then
      if f.queue.q[k].id = i then
        found := k;
      end;
    end;
  end;
  return found;
end;

procedure EmptyRow(var row: Row);
begin
  row.count := 0;
  undefine row.head;
  undefine row.tail;
  row.lost_head := 0;
  row.sig_any := false;
  row.sig_bad := false;
  undefine row.sig;
end;

procedure ClearFlops(var f: Flops);
begin
  for d: Dir do
    for i: Id do
      f.after[d][i] := 0;
    end;
  end;
  for e: Entry do
    undefine f.link[e];
    f.succ[e] := false;
    undefine f.lost[e];
    f.free[e] := true;
  end;
  for i: Id do
    undefine f.pointer[i].entry;
    f.pointer[i].skip := 0;
  end;
  f.queue.n := 0;
  undefine f.queue.q;
  f.queue.fresh := false;
  undefine f.signature;
end;

procedure FoldBeat(var row: Row; var beat: Beat);
begin
  if isundefined(beat.txn) then
    row.sig_bad := true;
    undefine row.sig;
  elsif !row.sig_any then
    row.sig := beat.txn;
  elsif !row.sig_bad then
    if row.sig != beat.txn then
      row.sig_bad := true;
      undefine row.sig;
    end;
  end;
  row.sig_any := true;
end;

function SameRow(var a: Beat; var b: Beat): boolean;
begin
  return a.valid & b.valid & DirOf(a.class) = DirOf(b.class) & a.id = b.id;
end;

function RowEqual(var a: Row; var b: Row): boolean;
begin
  if a.count != b.count | a.lost_head != b.lost_head | a.sig_any != b.sig_any | a.sig_bad != b.sig_bad then
    return false;
  end;
  if a.count > 0 then
    if a.head != b.head | a.tail != b.tail then
      return false;
    end;
  end;
  if a.sig_any & !a.sig_bad then
    if a.sig != b.sig then
      return false;
    end;
  end;
  return true;
end;

function SameTxn(var a: Txn; var b: Txn): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function RecEqual(var a: Rec; var b: Rec): boolean;
begin
  return a.kind = b.kind & a.sig_bad = b.sig_bad & a.sig_lost = b.sig_lost &
         SameTxn(a.txn, b.txn) & SameTxn(a.sig, b.sig);
end;

-- a W-done of an earlier write of the id still queued when a B leaves E1 was
-- late, and the discard that it owes can cost the B its signature
function EarlierDone(i: Id; b: Txn): boolean;
begin
  for k: Place do
    if k < engine.queue.n then
      if engine.queue.q[k].id = i & engine.queue.q[k].sig != b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- W pointer

procedure Advance(var f: Flops; i: Id; e: Entry; extra: Count);
begin
  if f.succ[e] then
    f.pointer[i].entry := f.link[e];
    f.pointer[i].skip := f.lost[e] + extra;
  else
    undefine f.pointer[i].entry;
    f.pointer[i].skip := f.after[Wr][i] + extra;
  end;
end;

-- the W-done port, ahead of E1 in the same cycle
procedure Port(var f: Flops; var waiting: Beat);
var
  i: Id;
  e: Entry;
begin
  if f.queue.n = 0 then
    return;
  end;
  i := f.queue.q[0].id;
  if waiting.valid & waiting.class = BBeat & waiting.id = i then
    return;
  end;

  -- a head that entered place 0 in the previous cycle can have its AW in E1
  -- now, ahead of the W pointer
  if f.queue.fresh & VARIANT != 3 then
    cover f.pointer[i].skip = 0 & isundefined(f.pointer[i].entry)
      "W-done: head waits for its AW in E1";
    return;
  end;

  if f.pointer[i].skip > 0 then
    f.pointer[i].skip := f.pointer[i].skip - 1;
  elsif !isundefined(f.pointer[i].entry) then
    e := f.pointer[i].entry;
    f.signature[e].lost := false;
    f.signature[e].sig := f.queue.q[0].sig;
    Advance(f, i, e, 0);
  elsif VARIANT = 3 then
    return;
  end;
  RemoveDone(f, 0);
end;

function AtHead(var f: Flops; var row: Row; i: Id): boolean;
begin
  if row.count = 0 then
    return isundefined(f.pointer[i].entry);
  end;
  if isundefined(f.pointer[i].entry) then
    return false;
  end;
  return f.pointer[i].entry = row.head;
end;

-- E1 on the given row, with the flops of the engine or of the reference
procedure Apply(var f: Flops; var row: Row; var beat: Beat);
var
  d: Dir;
  i: Id;
  e: Entry;
  found: boolean;
  k: 0..QUEUE;
  ahead: Count;
begin
  d := DirOf(beat.class);
  i := beat.id;
  beat.alloc := false;
  beat.pop := false;
  beat.queued := false;
  beat.emit := false;
  undefine beat.entry;
  undefine beat.rec;
  beat.rec.sig_bad := false;
  beat.rec.sig_lost := false;

  -- requests
  if beat.class = AwBeat then
    if beat.unallocated then
      if VARIANT = 3 then
        return;
      end;
      cover row.count > 0 "unallocated AW behind an allocated write";
      assert f.after[d][i] < LIVE "lost count overflow";
      f.after[d][i] := f.after[d][i] + 1;
      if isundefined(f.pointer[i].entry) then
        f.pointer[i].skip := f.pointer[i].skip + 1;
      end;
      return;
    end;
  end;

  if beat.class = AwBeat | beat.class = ArBeat then
    found := false;
    for g: Entry do
      if !found & f.free[g] then
        e := g;
        found := true;
      end;
    end;
    if found then
      f.free[e] := false;
      f.succ[e] := false;
      undefine f.link[e];
      undefine f.lost[e];
      undefine f.signature[e];
      beat.alloc := true;
      beat.entry := e;
      cover f.after[d][i] > 0 & row.count > 0 "entry allocated behind a lost request";
      if row.count = 0 then
        row.head := e;
        row.lost_head := f.after[d][i];
      else
        f.link[row.tail] := e;
        f.succ[row.tail] := true;
        f.lost[row.tail] := f.after[d][i];
      end;
      f.after[d][i] := 0;
      row.tail := e;
      row.count := row.count + 1;
      if d = Wr & isundefined(f.pointer[i].entry) then
        f.pointer[i].entry := e;
      end;
    else
      assert f.after[d][i] < LIVE "lost count overflow";
      f.after[d][i] := f.after[d][i] + 1;
      if d = Wr & isundefined(f.pointer[i].entry) then
        f.pointer[i].skip := f.pointer[i].skip + 1;
      end;
      beat.emit := true;
      beat.rec.kind := Overflow;
    end;
    return;
  end;

  -- read data
  if beat.class = RBeat then
    FoldBeat(row, beat);
    return;
  end;

  -- completing responses
  if beat.class = RLastBeat then
    FoldBeat(row, beat);
  end;
  beat.emit := true;
  if row.count > 0 then
    ahead := row.lost_head;
  else
    ahead := f.after[d][i];
  end;

  if ahead > 0 then
    beat.rec.kind := Untracked;
    if d = Wr then
      if AtHead(f, row, i) & f.pointer[i].skip = ahead then
        k := FirstDone(f, i);
        if k < QUEUE then
          cover true "W-done: B of a lost write removes its queued W-done";
          RemoveDone(f, k);
          f.pointer[i].skip := f.pointer[i].skip - 1;
        else
          cover true "late W-done: B of a lost write ahead of its W-done";
        end;
      end;
    end;
    if row.count > 0 then
      row.lost_head := row.lost_head - 1;
    else
      f.after[d][i] := f.after[d][i] - 1;
    end;

  elsif row.count > 0 then
    e := row.head;
    beat.pop := true;
    beat.entry := e;
    beat.rec.kind := Completed;
    if d = Wr & AtHead(f, row, i) then
      if f.pointer[i].skip > 0 then
        cover true "late W-done: B while its row still owes a discard";
        beat.queued := true;
        beat.rec.sig_lost := true;
        Advance(f, i, e, f.pointer[i].skip + 1);
      else
        k := FirstDone(f, i);
        beat.queued := true;
        if k < QUEUE then
          cover true "W-done: B takes its signature from the queue";
          beat.rec.sig := f.queue.q[k].sig;
          RemoveDone(f, k);
          Advance(f, i, e, 0);
        else
          cover true "late W-done: B ahead of its W-done";
          beat.rec.sig_lost := true;
          Advance(f, i, e, 1);
        end;
      end;
    end;
    if row.count = 1 then
      undefine row.head;
      undefine row.tail;
      row.lost_head := 0;
    else
      row.head := f.link[e];
      row.lost_head := f.lost[e];
    end;
    row.count := row.count - 1;

  else
    beat.rec.kind := Orphan;
  end;

  if d = Rd then
    beat.rec.sig_bad := row.sig_bad;
    if !row.sig_bad then
      beat.rec.sig := row.sig;
    end;
    row.sig_any := false;
    row.sig_bad := false;
    undefine row.sig;
  end;
end;

-- records against the bus

procedure CheckOwn(var beat: Beat);
var
  b: Txn;
begin
  b := beat.txn;
  if txn[b].lost then
    assert beat.rec.kind = Untracked "untracked request completed as tracked";
  else
    assert beat.rec.kind = Completed "tracked request not completed";
    assert beat.rec.txn = b "record holds another request's fields";
  end;

  if txn[b].dir = Rd then
    assert !beat.rec.sig_bad "read signature folds another burst";
    assert beat.rec.sig = b "read signature of another burst";
  elsif beat.rec.kind = Completed then
    if beat.rec.sig_lost then
      assert !txn[b].wdone | txn[b].late | beat.excused "signature lost although its W-done was in time";
    else
      assert !isundefined(beat.rec.sig) "write signature missing";
      assert beat.rec.sig = b "write signature of another burst";
    end;
  end;
end;

procedure Retire(b: Txn);
begin
  undefine txn[b];
  txn[b].live := false;
  live := live - 1;
end;

-- comparison with the reference after every cycle

procedure Compare();
var
  row: Row;
begin
  for d: Dir do
    for i: Id do
      row := table[d][i];
      if stage[E2].valid & DirOf(stage[E2].class) = d & stage[E2].id = i then
        row := stage[E2].row;
      end;
      assert RowEqual(row, ref_table[d][i]) "ID-table row differs from the reference";
    end;
  end;
  for e: Entry do
    if !reference.free[e] then
      if stage[E2].valid & stage[E2].alloc & stage[E2].entry = e then
        assert stage[E2].txn = ref_store[e] "request written to another entry";
      else
        assert store[e] = ref_store[e] "request store differs from the reference";
      end;
    end;
  end;
end;

-- one clock cycle

procedure Clock(send: Send; i: Id; var t: Txn; len: 1..READ_BEATS; unallocated: boolean;
                done: boolean; drain: boolean);
var
  old: array [Stage] of Beat;
  beat: Beat;
  check: Beat;
  row: Row;
  b: Txn;
begin
  old := stage;

  -- E4 to the staging lane
  beat := old[E4];
  if beat.valid & beat.emit then
    assert lane < LANE "staging lane overflow";
    assert RecEqual(beat.rec, beat.expect) "record differs from the reference";
    if beat.rec.kind = Orphan then
      assert isundefined(beat.txn) "orphan record for a tracked response";
    elsif beat.rec.kind != Overflow then
      CheckOwn(beat);
    end;
    lane := lane + 1;
  end;
  if beat.valid & (beat.class = RLastBeat | beat.class = BBeat) then
    if !isundefined(beat.txn) then
      txn[beat.txn].recorded := true;
      if beat.class = RLastBeat | txn[beat.txn].wdone then
        Retire(beat.txn);
      end;
    end;
  end;
  if drain then
    lane := lane - 1;
  end;

  -- ID-table read registered in E0, ahead of this cycle's table write
  beat := old[E0];
  if beat.valid then
    beat.read := table[DirOf(beat.class)][beat.id];
  end;
  stage[E1] := beat;

  -- E3 returns the popped entry
  beat := old[E3];
  if beat.valid & beat.pop then
    engine.free[beat.entry] := true;
    reference.free[beat.entry] := true;
  end;
  stage[E4] := beat;

  -- E2
  beat := old[E2];
  if beat.valid then
    table[DirOf(beat.class)][beat.id] := beat.row;
    if beat.alloc then
      store[beat.entry] := beat.txn;
    end;
    if beat.pop then
      beat.rec.txn := store[beat.entry];
      if !beat.queued & DirOf(beat.class) = Wr then
        beat.rec.sig_lost := engine.signature[beat.entry].lost;
        if !engine.signature[beat.entry].lost then
          beat.rec.sig := engine.signature[beat.entry].sig;
        end;
      end;
    end;
  end;
  stage[E3] := beat;

  -- W-done port
  Port(engine, old[E1]);
  Port(reference, old[E1]);

  -- E1, against the rows in flight in E2 and E3
  beat := old[E1];
  if beat.valid then
    row := beat.read;
    if SameRow(beat, old[E2]) then
      row := old[E2].row;
    elsif VARIANT != 2 & SameRow(beat, old[E3]) then
      row := old[E3].row;
    end;
    cover SameRow(beat, old[E2]) & SameRow(beat, old[E3]) "E1 selects E2 over E3";
    Apply(engine, row, beat);
    beat.row := row;
    undefine beat.read;
    undefine beat.unallocated;

    -- reference
    check := old[E1];
    row := ref_table[DirOf(check.class)][check.id];
    Apply(reference, row, check);
    ref_table[DirOf(check.class)][check.id] := row;
    if check.alloc then
      ref_store[check.entry] := check.txn;
    end;
    if check.pop then
      check.rec.txn := ref_store[check.entry];
      if !check.queued & DirOf(check.class) = Wr then
        check.rec.sig_lost := reference.signature[check.entry].lost;
        if !reference.signature[check.entry].lost then
          check.rec.sig := reference.signature[check.entry].sig;
        end;
      end;
    end;
    assert check.alloc = beat.alloc & check.pop = beat.pop "E1 acts otherwise than the reference";
    beat.expect := check.rec;

    if beat.class = AwBeat | beat.class = ArBeat then
      txn[beat.txn].lost := !beat.alloc;
    end;
    if beat.class = BBeat & !isundefined(beat.txn) then
      beat.excused := exists u: Txn do
        txn[u].live & txn[u].dir = Wr & txn[u].id = beat.id & txn[u].responded &
        !txn[u].wdone & u != beat.txn
      end | EarlierDone(beat.id, beat.txn);
    end;
  end;
  stage[E2] := beat;

  stage[E0] := old[S];

  -- W-done from the write tracker, in time while its B is no further than E0
  engine.queue.fresh := done & engine.queue.n = 0;
  reference.queue.fresh := done & reference.queue.n = 0;
  if done then
    b := awaiting_done.q[0];
    txn[b].wdone := true;
    txn[b].late := txn[b].responded & !(old[S].valid & old[S].class = BBeat & old[S].txn = b) &
                   !(old[E0].valid & old[E0].class = BBeat & old[E0].txn = b);
    cover txn[b].late "late W-done: W-done after its B left E0";
    engine.queue.q[engine.queue.n].id := txn[b].id;
    engine.queue.q[engine.queue.n].sig := b;
    engine.queue.n := engine.queue.n + 1;
    reference.queue.q[reference.queue.n].id := txn[b].id;
    reference.queue.q[reference.queue.n].sig := b;
    reference.queue.n := reference.queue.n + 1;
    Pop(awaiting_done);
    if txn[b].recorded then
      Retire(b);
    end;
  end;

  -- steering
  undefine beat;
  beat.valid := false;
  if send != Idle then
    beat.valid := true;
    beat.id := i;
    beat.excused := false;
    if send = SendAr | send = SendAw then
      beat.txn := t;
      txn[t].live := true;
      txn[t].id := i;
      txn[t].lost := false;
      txn[t].wdone := false;
      txn[t].late := false;
      txn[t].responded := false;
      txn[t].recorded := false;
      live := live + 1;
      if send = SendAr then
        beat.class := ArBeat;
        txn[t].dir := Rd;
        txn[t].beats := len;
        Push(pending[Rd][i], t);
      else
        beat.class := AwBeat;
        beat.unallocated := unallocated;
        txn[t].dir := Wr;
        txn[t].beats := 0;
        Push(pending[Wr][i], t);
        Push(awaiting_done, t);
      end;
    elsif send = SendR then
      b := pending[Rd][i].q[0];
      beat.txn := b;
      txn[b].beats := txn[b].beats - 1;
      if txn[b].beats = 0 then
        beat.class := RLastBeat;
        txn[b].responded := true;
        Pop(pending[Rd][i]);
      else
        beat.class := RBeat;
      end;
    else
      b := pending[Wr][i].q[0];
      beat.class := BBeat;
      beat.txn := b;
      txn[b].responded := true;
      Pop(pending[Wr][i]);
    end;
  end;
  stage[S] := beat;

  Compare();
end;

-- steering conditions

function Room(): boolean;
var
  inflight: 0..7;
begin
  -- E0 and E1 count every beat, E2 to E4 only the beats that emit
  inflight := 0;
  for s: Stage do
    if s != S & stage[s].valid then
      if s = E0 | s = E1 | stage[s].emit then
        inflight := inflight + 1;
      end;
    end;
  end;
  if VARIANT = 1 then
    return LANE - lane >= inflight;
  end;
  if stage[S].valid then
    inflight := inflight + 1;
  end;
  return LANE - lane >= inflight + 1;
end;

-- the tracker offers a W-done no earlier than the cycle in which its AW is in E0
function Inputs(done: boolean; drain: boolean): boolean;
begin
  if done & (awaiting_done.n = 0 | engine.queue.n = QUEUE) then
    return false;
  end;
  if done & stage[S].valid & stage[S].class = AwBeat then
    if stage[S].txn = awaiting_done.q[0] then
      return false;
    end;
  end;
  return !drain | lane > 0;
end;

-- without LATE_WDONE a B waits for the cycle in which its W-done enters the queue
function BReady(i: Id; done: boolean): boolean;
var
  b: Txn;
begin
  if pending[Wr][i].n = 0 then
    return false;
  end;
  b := pending[Wr][i].q[0];
  if LATE_WDONE | txn[b].wdone then
    return true;
  end;
  return done & awaiting_done.q[0] = b;
end;

-- start

startstate
begin
  for u: Txn do
    undefine txn[u];
    txn[u].live := false;
  end;
  for d: Dir do
    for i: Id do
      pending[d][i].n := 0;
      undefine pending[d][i].q;
      EmptyRow(table[d][i]);
      EmptyRow(ref_table[d][i]);
    end;
  end;
  awaiting_done.n := 0;
  undefine awaiting_done.q;
  live := 0;
  for s: Stage do
    undefine stage[s];
    stage[s].valid := false;
  end;
  undefine store;
  undefine ref_store;
  ClearFlops(engine);
  ClearFlops(reference);
  lane := 0;
end;

-- cycles

ruleset done: boolean; drain: boolean do
  ruleset i: Id; t: Txn do
    ruleset len: 1..READ_BEATS do
      rule "AR"
        READS & Inputs(done, drain) & Room() & live < LIVE & !txn[t].live
      ==>
      var
        u: Txn;
      begin
        u := t;
        Clock(SendAr, i, u, len, false, done, drain);
      end;
    end;

    -- the AW's microcode word sets alloc, or neither alloc nor pop
    ruleset unallocated: boolean do
      rule "AW"
        WRITES & (UNALLOCATED | !unallocated) & Inputs(done, drain) & Room() & live < LIVE &
        !txn[t].live
      ==>
      var
        u: Txn;
      begin
        u := t;
        Clock(SendAw, i, u, 1, unallocated, done, drain);
      end;
    end;
  end;

  ruleset i: Id do
    -- one idle rule for each id, which symmetry folds into one
    rule "idle"
      Inputs(done, drain)
    ==>
    var
      t: Txn;
    begin
      Clock(Idle, i, t, 1, false, done, drain);
    end;

    rule "R"
      Inputs(done, drain) & Room() & pending[Rd][i].n > 0
    ==>
    var
      t: Txn;
    begin
      Clock(SendR, i, t, 1, false, done, drain);
    end;

    rule "B"
      Inputs(done, drain) & Room() & BReady(i, done)
    ==>
    var
      t: Txn;
    begin
      Clock(SendB, i, t, 1, false, done, drain);
    end;
  end;
end;

-- properties

function QueuedFor(i: Id): 0..QUEUE;
var
  n: 0..QUEUE;
begin
  n := 0;
  for k: Place do
    if k < engine.queue.n then
      if engine.queue.q[k].id = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "engine empty on an idle bus"
  (live = 0 & forall s: Stage do !stage[s].valid end) ->
  (forall e: Entry do engine.free[e] end &
   forall i: Id do
     isundefined(engine.pointer[i].entry) &
     engine.pointer[i].skip = QueuedFor(i)
   end &
   forall d: Dir do forall i: Id do
     table[d][i].count = 0 & table[d][i].lost_head = 0 & engine.after[d][i] = 0 &
     !table[d][i].sig_any
   end end);

invariant "signature store word of an allocated write is its own"
  forall e: Entry do
    (!engine.free[e] & !isundefined(engine.signature[e].sig) & !isundefined(store[e])) ->
    engine.signature[e].sig = store[e]
  end;

liveness "pipeline and W-done queue drain"
  engine.queue.n = 0 & forall s: Stage do !stage[s].valid end;
