-- Brackley-WCB ordering and snoop messages
--
-- Two blocks (A and B), each one slice of ENTRIES lines, share one L2. Each
-- block's cluster runs a scalar and a vector program of stores, releases,
-- fences and acquires, chosen by SCENARIO. A store is accepted and written
-- into its line in one step, so the port pipeline and the eight slices are
-- left out here; the ready level keeps the slack that the pipeline needs
-- (LEVEL entries). A closed line goes to L2 in one l2w message (both beats).
-- Timeouts close lines at any time when the scenario allows them, and a
-- snooped open line may take stores until it closes at any later time.
-- Epochs do not wrap and release ids are not reused. Empty masks, dropped
-- acknowledges and resets are not modelled. Each block has one byte per line,
-- and the two blocks write different bytes of a line.
--
-- Sizes: four entries per block, one of them reserved per stream, a ready
-- level of two entries, watermark 1, two write ids per block, three addresses.
-- A store is accepted only while its stream's credits (free entries less the
-- other stream's use or reserve) reach the ready level. The fnc_done of a
-- request waits for every older fence or acquire on its streams, and a
-- release holds its stream's younger lines until the older ones are
-- acknowledged. The checks are the specification's rules, taken from the
-- lines themselves rather than from the tracker's counts.
--
-- Scenarios (block B idle unless named):
--   1  A scalar: store Y, fence, store X.  B vector: store X, fence, store Y.
--      L2 may snoop the other block for the line of every write it takes.
--   2  Vector acquire 0 accepted first, vector stores to X, Y, Z, then
--      scalar store Y and release 0 (Z).
--   3  Watermark 1, timeout 0, vector stores to X, Y, Z, each on a new line.
--   Timeouts are on in every scenario but 3.
--   4  Scalar: store X, release 0 (Y), fence on both streams, store X.
--      Vector: acquire 0, fence, store X, store Y.  L2 snoops block A at any
--      time, twice at most.
--   5  Scalar: store X, store X, release 0 (Y).  Vector: store X, fence on
--      both streams, store X, acquire 0.  One snoop of block A at any time.
--      This checks the data order at one address.
--   6  As 4 with the scalar fence ahead of the release.  It deadlocks when a
--      vector store held by the acquire is accepted before the fence, and is
--      kept to show the rule that the cluster must follow.
--
-- Switches that reproduce the failures (each 0 in the passing runs):
--   L2_WAITS_SNOOP   L2 holds the acknowledge of a write until the other
--                    block answers the snoop that the write caused
--   L2_ACK_ORDER     L2 performs writes in acknowledge order, not l2w order
--   SNOOP_OVER_HOLD  a snooped line drains even while an ordering hold applies
--   NO_RESERVE       no entries reserved per stream
--   NO_STREAM_CLOSE  capacity closes only at the watermark
--   DONE_ANY_ORDER   fnc_done as soon as a request's own condition holds

const
  SCENARIO        : 1;
  L2_WAITS_SNOOP  : 0;
  L2_ACK_ORDER    : 0;
  SNOOP_OVER_HOLD : 0;
  NO_RESERVE      : 0;
  NO_STREAM_CLOSE : 0;
  DONE_ANY_ORDER  : 0;

  NBLOCK  : 2;
  ENTRIES : 4;
  RESERVE : 1;
  LEVEL   : 2;
  NADDR   : 3;
  NEPOCH  : 5;
  NID     : 2;
  NREL    : 1;
  PLEN    : 4;
  MAXXE   : 4;

type
  Block   : 0..NBLOCK-1;
  Stream  : 0..1;
  Addr    : 0..NADDR-1;
  Epoch   : 0..NEPOCH-1;
  Seq     : 0..PLEN;
  Xe      : 0..MAXXE;
  Entry   : 0..ENTRIES-1;
  Id      : 0..NID-1;
  RelId   : 0..NREL-1;
  Pc      : 0..PLEN;
  Mask    : 0..3;
  Count   : 0..ENTRIES+NID;
  Credit  : -ENTRIES..ENTRIES;

  OpKind  : enum { OP_END, OP_STORE, OP_RELEASE, OP_FENCE, OP_ACQUIRE };
  Op : record
    kind : OpKind;
    addr : Addr;
    mask : Mask;
    id   : RelId;
  end;

  BoundKind : enum { BK_FENCE, BK_RELEASE, BK_ACQUIRE };
  Boundary : record
    kind  : BoundKind;
    mask  : Mask;
    id    : RelId;
    other : Epoch;
    done  : boolean;
  end;

  Line : record
    valid   : boolean;
    open    : boolean;
    stream  : Stream;
    epoch   : Epoch;
    addr    : Addr;
    release : boolean;
    relid   : RelId;
    seq     : Seq;
    xe      : Xe;
    pending : boolean;
  end;

  Write : record
    valid   : boolean;
    addr    : Addr;
    stream  : Stream;
    epoch   : Epoch;
    release : boolean;
    relid   : RelId;
    seq     : Seq;
    xe      : Xe;
    snooped : boolean;
    gated   : boolean;
  end;

  RelState : enum { REL_NONE, REL_DONE };

  Cell : record
    stream : Stream;
    seq    : Seq;
    xe     : Xe;
  end;

  BlockState : record
    line     : array [Entry] of Line;
    write    : array [Id] of Write;
    epoch    : array [Stream] of Epoch;
    bound    : array [Stream] of array [Epoch] of Boundary;
    lines    : array [Stream] of array [Epoch] of Count;
    relstate : array [RelId] of RelState;
    snoop    : boolean;
    snpaddr  : Addr;
    snpneed  : array [Stream] of Seq;
    snpleft  : 0..2;

    pc       : array [Stream] of Pc;
    stored   : array [Stream] of Seq;
    xe       : Xe;
    lastseq  : array [Stream] of array [Addr] of Seq;
    lastxe   : array [Stream] of array [Addr] of Xe;
    sentseq  : array [Stream] of array [Addr] of Seq;
    relacked : array [RelId] of boolean;
  end;

var
  blk : array [Block] of BlockState;
  mem : array [Addr] of array [Block] of Cell;
  l2snoop : array [Block] of boolean;

-- scenario settings
function Timeouts(): boolean;
begin
  return SCENARIO != 3;
end;

function Watermark(): Count;
begin
  return 1;
end;

function SnoopBudget(b : Block): 0..2;
begin
  if (SCENARIO = 4 | SCENARIO = 6) & b = 0 then return 2; end;
  if SCENARIO = 5 & b = 0 then return 1; end;
  return 0;
end;

function MakeOp(k : OpKind; a : Addr; m : Mask; i : RelId): Op;
var o : Op;
begin
  o.kind := k;
  o.addr := a;
  o.mask := m;
  o.id := i;
  return o;
end;

-- programs: addresses X = 0, Y = 1, Z = 2; masks bit 0 scalar, bit 1 vector
function Program(b : Block; s : Stream; p : Pc): Op;
begin
  if SCENARIO = 1 then
    if b = 0 & s = 0 then
      if p = 0 then return MakeOp(OP_STORE, 1, 0, 0); end;
      if p = 1 then return MakeOp(OP_FENCE, 0, 1, 0); end;
      if p = 2 then return MakeOp(OP_STORE, 0, 0, 0); end;
    end;
    if b = 1 & s = 1 then
      if p = 0 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 1 then return MakeOp(OP_FENCE, 0, 2, 0); end;
      if p = 2 then return MakeOp(OP_STORE, 1, 0, 0); end;
    end;
  elsif SCENARIO = 2 then
    if b = 0 & s = 1 then
      if p = 0 then return MakeOp(OP_ACQUIRE, 0, 2, 0); end;
      if p = 1 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 2 then return MakeOp(OP_STORE, 1, 0, 0); end;
      if p = 3 then return MakeOp(OP_STORE, 2, 0, 0); end;
    end;
    if b = 0 & s = 0 then
      if p = 0 then return MakeOp(OP_STORE, 1, 0, 0); end;
      if p = 1 then return MakeOp(OP_RELEASE, 2, 0, 0); end;
    end;
  elsif SCENARIO = 3 then
    if b = 0 & s = 1 then
      if p = 0 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 1 then return MakeOp(OP_STORE, 1, 0, 0); end;
      if p = 2 then return MakeOp(OP_STORE, 2, 0, 0); end;
    end;
  elsif SCENARIO = 4 | SCENARIO = 6 then
    if b = 0 & s = 0 & SCENARIO = 4 then
      if p = 0 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 1 then return MakeOp(OP_RELEASE, 1, 0, 0); end;
      if p = 2 then return MakeOp(OP_FENCE, 0, 3, 0); end;
      if p = 3 then return MakeOp(OP_STORE, 0, 0, 0); end;
    end;
    if b = 0 & s = 0 & SCENARIO = 6 then
      if p = 0 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 1 then return MakeOp(OP_FENCE, 0, 3, 0); end;
      if p = 2 then return MakeOp(OP_RELEASE, 1, 0, 0); end;
      if p = 3 then return MakeOp(OP_STORE, 0, 0, 0); end;
    end;
    if b = 0 & s = 1 then
      if p = 0 then return MakeOp(OP_ACQUIRE, 0, 2, 0); end;
      if p = 1 then return MakeOp(OP_FENCE, 0, 2, 0); end;
      if p = 2 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 3 then return MakeOp(OP_STORE, 1, 0, 0); end;
    end;
  elsif SCENARIO = 5 then
    if b = 0 & s = 0 then
      if p = 0 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 1 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 2 then return MakeOp(OP_RELEASE, 1, 0, 0); end;
    end;
    if b = 0 & s = 1 then
      if p = 0 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 1 then return MakeOp(OP_FENCE, 0, 3, 0); end;
      if p = 2 then return MakeOp(OP_STORE, 0, 0, 0); end;
      if p = 3 then return MakeOp(OP_ACQUIRE, 0, 2, 0); end;
    end;
  end;
  return MakeOp(OP_END, 0, 0, 0);
end;

function Next(b : Block; s : Stream): OpKind;
var o : Op;
begin
  o := Program(b, s, blk[b].pc[s]);
  return o.kind;
end;

function InMask(m : Mask; s : Stream): boolean;
begin
  if s = 0 then return m = 1 | m = 3; end;
  return m = 2 | m = 3;
end;

-- occupancy and credits
function Used(b : Block; s : Stream): Count;
var n : Count;
begin
  n := 0;
  for i : Entry do
    if blk[b].line[i].valid then
      if blk[b].line[i].stream = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function Credits(b : Block; s : Stream): Credit;
var other : Count;
begin
  other := Used(b, 1 - s);
  if NO_RESERVE = 0 & other < RESERVE then other := RESERVE; end;
  return ENTRIES - Used(b, s) - other;
end;

function Ready(b : Block; s : Stream): boolean;
begin
  return Credits(b, s) >= LEVEL;
end;

-- tracker: an epoch is done when its boundary has passed and every line of it and of older epochs is acknowledged
function EpochDone(b : Block; s : Stream; e : Epoch): boolean;
begin
  if e >= blk[b].epoch[s] then return false; end;
  for f : Epoch do
    if f <= e & blk[b].lines[s][f] != 0 then return false; end;
  end;
  return true;
end;

function BoundaryMet(b : Block; s : Stream; e : Epoch): boolean;
begin
  alias bd : blk[b].bound[s][e] do
    if bd.kind = BK_ACQUIRE then
      return bd.done | blk[b].relstate[bd.id] = REL_DONE;
    end;
    if !EpochDone(b, s, e) then return false; end;
    if bd.kind = BK_FENCE & bd.mask = 3 then
      return EpochDone(b, 1 - s, bd.other);
    end;
    return true;
  end;
end;

function Released(b : Block; s : Stream; e : Epoch): boolean;
begin
  for f : Epoch do
    if f < e then
      if !BoundaryMet(b, s, f) then return false; end;
    end;
  end;
  return true;
end;

-- spec side: is any store of stream s from epoch e or older not yet acknowledged
function Unacked(b : Block; s : Stream; e : Epoch): boolean;
begin
  for i : Entry do
    if blk[b].line[i].valid then
      if blk[b].line[i].stream = s & blk[b].line[i].epoch <= e then return true; end;
    end;
  end;
  for w : Id do
    if blk[b].write[w].valid then
      if blk[b].write[w].stream = s & blk[b].write[w].epoch <= e then return true; end;
    end;
  end;
  return false;
end;

-- line table
procedure CloseOldest(b : Block; s : Stream; any : boolean);
var found : boolean;
begin
  found := false;
  for i : Entry do
    if !found & blk[b].line[i].valid then
      if blk[b].line[i].open & (any | blk[b].line[i].stream = s) then
        blk[b].line[i].open := false;
        found := true;
      end;
    end;
  end;
end;

function AnyOpen(b : Block; s : Stream; any : boolean): boolean;
begin
  for i : Entry do
    if blk[b].line[i].valid then
      if blk[b].line[i].open & (any | blk[b].line[i].stream = s) then return true; end;
    end;
  end;
  return false;
end;

procedure CapacityClose(b : Block);
var busy : boolean;
begin
  busy := true;
  while busy do
    busy := false;
    if NO_STREAM_CLOSE = 0 then
      for s : Stream do
        if !busy & Credits(b, s) < LEVEL & AnyOpen(b, s, false) then
          CloseOldest(b, s, false);
          busy := true;
        end;
      end;
    end;
    if !busy & ENTRIES - Used(b, 0) - Used(b, 1) <= Watermark() & AnyOpen(b, 0, true) then
      CloseOldest(b, 0, true);
      busy := true;
    end;
  end;
end;

procedure CloseStream(b : Block; s : Stream);
begin
  for i : Entry do
    if blk[b].line[i].valid then
      if blk[b].line[i].stream = s then blk[b].line[i].open := false; end;
    end;
  end;
end;

function FreeEntry(b : Block): Entry;
begin
  for i : Entry do
    if !blk[b].line[i].valid then return i; end;
  end;
  error "store accepted without a free entry";
  return 0;
end;

procedure Allocate(b : Block; s : Stream; a : Addr; rel : boolean; id : RelId);
var i : Entry;
begin
  i := FreeEntry(b);
  alias l : blk[b].line[i] do
    l.valid := true;
    l.open := !rel;
    l.stream := s;
    l.epoch := blk[b].epoch[s];
    l.addr := a;
    l.release := rel;
    if rel then l.relid := id; else undefine l.relid; end;
    l.seq := blk[b].stored[s];
    l.xe := blk[b].xe;
    l.pending := false;
  end;
  blk[b].lines[s][blk[b].epoch[s]] := blk[b].lines[s][blk[b].epoch[s]] + 1;
end;

-- entries are kept in age order, oldest first
procedure FreeLine(b : Block; i : Entry);
begin
  for j : Entry do
    if j >= i & j < ENTRIES - 1 then
      blk[b].line[j] := blk[b].line[j + 1];
    end;
  end;
  undefine blk[b].line[ENTRIES - 1];
  blk[b].line[ENTRIES - 1].valid := false;
end;

procedure EndEpoch(b : Block; s : Stream; k : BoundKind; m : Mask; id : RelId; other : Epoch);
begin
  assert blk[b].epoch[s] < NEPOCH - 1 "epoch range";
  alias bd : blk[b].bound[s][blk[b].epoch[s]] do
    bd.kind := k;
    bd.mask := m;
    if k = BK_FENCE then undefine bd.id; else bd.id := id; end;
    if m = 3 then bd.other := other; else undefine bd.other; end;
    bd.done := false;
  end;
  CloseStream(b, s);
  blk[b].epoch[s] := blk[b].epoch[s] + 1;
end;

-- L2 memory update and data check
procedure Perform(b : Block; w : Write);
begin
  alias c : mem[w.addr][b] do
    if !isundefined(c.seq) then
      if c.stream = w.stream then
        assert w.seq > c.seq "data: older store of a stream overwrote a younger one";
      else
        assert w.xe >= c.xe "data: store before a two-stream fence overwrote one after it";
      end;
    end;
    c.stream := w.stream;
    c.seq := w.seq;
    c.xe := w.xe;
  end;
end;

-- drain candidates
function Candidate(b : Block; i : Entry): boolean;
begin
  alias l : blk[b].line[i] do
    if !l.valid then return false; end;
    if l.open & !l.pending then return false; end;
    if !Released(b, l.stream, l.epoch) & !(SNOOP_OVER_HOLD = 1 & l.pending) then return false; end;
    for j : Entry do
      if j < i then
        if blk[b].line[j].stream = l.stream & blk[b].line[j].addr = l.addr then return false; end;
      end;
    end;
    return true;
  end;
end;

function PendingCandidate(b : Block): boolean;
begin
  for i : Entry do
    if Candidate(b, i) then
      if blk[b].line[i].pending then return true; end;
    end;
  end;
  return false;
end;

function FreeId(b : Block): boolean;
begin
  return exists w : Id do !blk[b].write[w].valid end;
end;

-- spec check of a line leaving for L2
procedure CheckOrder(b : Block; i : Entry);
var s : Stream;
begin
  alias l : blk[b].line[i] do
    s := l.stream;
    for f : Epoch do
      if f < l.epoch then
        alias bd : blk[b].bound[s][f] do
          if bd.kind = BK_FENCE then
            assert !Unacked(b, s, f) "order: line passed a fence before the older lines were acknowledged";
            if bd.mask = 3 then
              assert !Unacked(b, 1 - s, bd.other) "order: line passed a two-stream fence before the other stream's older lines were acknowledged";
            end;
          elsif bd.kind = BK_RELEASE then
            if l.release & f + 1 = l.epoch then
              assert !Unacked(b, s, f) "order: release line before the older lines were acknowledged";
            end;
          else
            assert blk[b].relacked[bd.id] "order: line passed an acquire before its release was complete";
          end;
        end;
      end;
    end;
  end;
end;

function Quiet(openok : boolean): boolean;
begin
  for b : Block do
    if blk[b].snoop | l2snoop[b] then return false; end;
    for s : Stream do
      if Next(b, s) != OP_END then return false; end;
      for e : Epoch do
        if e < blk[b].epoch[s] then
          if blk[b].bound[s][e].kind != BK_RELEASE & !blk[b].bound[s][e].done then return false; end;
        end;
      end;
    end;
    for i : Entry do
      if blk[b].line[i].valid then
        if !(openok & blk[b].line[i].open) then return false; end;
      end;
    end;
    for w : Id do
      if blk[b].write[w].valid then return false; end;
    end;
  end;
  return true;
end;

-- final image: the last store of each stream, and of the two the one after a two-stream fence
function ImageRight(b : Block; a : Addr): boolean;
var s0, s1 : Seq;
begin
  s0 := blk[b].lastseq[0][a];
  s1 := blk[b].lastseq[1][a];
  alias c : mem[a][b] do
    if s0 = 0 & s1 = 0 then return isundefined(c.seq); end;
    if isundefined(c.seq) then return false; end;
    if s1 = 0 then return c.stream = 0 & c.seq = s0; end;
    if s0 = 0 then return c.stream = 1 & c.seq = s1; end;
    if blk[b].lastxe[0][a] < blk[b].lastxe[1][a] then return c.stream = 1 & c.seq = s1; end;
    if blk[b].lastxe[0][a] > blk[b].lastxe[1][a] then return c.stream = 0 & c.seq = s0; end;
    return (c.stream = 0 & c.seq = s0) | (c.stream = 1 & c.seq = s1);
  end;
end;

startstate
begin
  undefine blk;
  undefine mem;
  for b : Block do
    for i : Entry do blk[b].line[i].valid := false; end;
    for w : Id do blk[b].write[w].valid := false; end;
    for s : Stream do
      blk[b].epoch[s] := 0;
      blk[b].pc[s] := 0;
      blk[b].stored[s] := 0;
      for e : Epoch do blk[b].lines[s][e] := 0; end;
      for a : Addr do
        blk[b].lastseq[s][a] := 0;
        blk[b].lastxe[s][a] := 0;
        blk[b].sentseq[s][a] := 0;
      end;
    end;
    for r : RelId do
      blk[b].relstate[r] := REL_NONE;
      blk[b].relacked[r] := false;
    end;
    blk[b].snoop := false;
    blk[b].snpleft := SnoopBudget(b);
    blk[b].xe := 0;
    l2snoop[b] := false;
  end;
end;

ruleset b : Block; s : Stream do

  -- accept a store or a release on the store port
  rule "store"
    (Next(b, s) = OP_STORE | Next(b, s) = OP_RELEASE) & Ready(b, s)
  ==>
  var o : Op; merged : boolean;
  begin
    o := Program(b, s, blk[b].pc[s]);
    blk[b].pc[s] := blk[b].pc[s] + 1;
    blk[b].stored[s] := blk[b].stored[s] + 1;
    blk[b].lastseq[s][o.addr] := blk[b].stored[s];
    blk[b].lastxe[s][o.addr] := blk[b].xe;
    if o.kind = OP_RELEASE then
      EndEpoch(b, s, BK_RELEASE, 0, o.id, 0);
      Allocate(b, s, o.addr, true, o.id);
    else
      merged := false;
      for i : Entry do
        alias l : blk[b].line[i] do
          if !merged & l.valid then
            if l.open & l.stream = s & l.epoch = blk[b].epoch[s] & l.addr = o.addr then
              assert !l.release "merge into a release line";
              l.seq := blk[b].stored[s];
              l.xe := blk[b].xe;
              merged := true;
            end;
          end;
        end;
      end;
      if !merged then Allocate(b, s, o.addr, false, 0); end;
    end;
    CapacityClose(b);
  end;

  -- accept a fence or an acquire on the ordering port
  rule "ordering request"
    Next(b, s) = OP_FENCE | Next(b, s) = OP_ACQUIRE
  ==>
  var o : Op; k : BoundKind; e0, e1 : Epoch;
  begin
    o := Program(b, s, blk[b].pc[s]);
    blk[b].pc[s] := blk[b].pc[s] + 1;
    if o.kind = OP_FENCE then k := BK_FENCE; else k := BK_ACQUIRE; end;
    e0 := blk[b].epoch[0];
    e1 := blk[b].epoch[1];
    if InMask(o.mask, 0) then EndEpoch(b, 0, k, o.mask, o.id, e1); end;
    if InMask(o.mask, 1) then EndEpoch(b, 1, k, o.mask, o.id, e0); end;
    if o.mask = 3 then blk[b].xe := blk[b].xe + 1; end;
  end;

end;

ruleset b : Block; i : Entry do

  -- close by timeout, or a snooped line at the end of its merge window
  rule "timeout close"
    blk[b].line[i].valid & blk[b].line[i].open & (Timeouts() | blk[b].line[i].pending)
  ==>
  begin
    blk[b].line[i].open := false;
  end;

  -- drain select and l2w transfer of both beats
  rule "drain"
    Candidate(b, i) & FreeId(b) & (blk[b].line[i].pending | !PendingCandidate(b))
    & (!blk[b].line[i].open | blk[b].line[i].pending)
  ==>
  var w : Id; found : boolean; l : Line;
  begin
    CheckOrder(b, i);
    l := blk[b].line[i];
    found := false;
    for v : Id do
      if !found & !blk[b].write[v].valid then w := v; found := true; end;
    end;
    alias r : blk[b].write[w] do
      r.valid := true;
      r.addr := l.addr;
      r.stream := l.stream;
      r.epoch := l.epoch;
      r.release := l.release;
      if l.release then r.relid := l.relid; else undefine r.relid; end;
      r.seq := l.seq;
      r.xe := l.xe;
      r.snooped := false;
      r.gated := false;
      assert l.seq > blk[b].sentseq[l.stream][l.addr] "ownership: store written to L2 twice or out of order";
      blk[b].sentseq[l.stream][l.addr] := l.seq;
      if L2_ACK_ORDER = 0 then Perform(b, r); end;
    end;
    FreeLine(b, i);
  end;

end;

ruleset b : Block; w : Id do

  -- L2 acknowledges a write (any order)
  rule "l2b"
    blk[b].write[w].valid & !blk[b].write[w].gated
  ==>
  begin
    alias r : blk[b].write[w] do
      if L2_ACK_ORDER = 1 then Perform(b, r); end;
      if blk[b].lines[r.stream][r.epoch] = 0 then error "l2b for a line the tracker does not count"; end;
      blk[b].lines[r.stream][r.epoch] := blk[b].lines[r.stream][r.epoch] - 1;
      if r.release then
        blk[b].relstate[r.relid] := REL_DONE;
        blk[b].relacked[r.relid] := true;
      end;
    end;
    undefine blk[b].write[w];
    blk[b].write[w].valid := false;
  end;

  -- L2 invalidates the other block's copy before it acknowledges this write
  rule "l2 snoops the other block"
    SCENARIO = 1 & blk[b].write[w].valid & !blk[b].write[w].snooped & !l2snoop[1 - b]
  ==>
  var a : Addr;
  begin
    a := blk[b].write[w].addr;
    blk[b].write[w].snooped := true;
    if L2_WAITS_SNOOP = 1 then blk[b].write[w].gated := true; end;
    l2snoop[1 - b] := true;
    if blk[1 - b].snoop then error "snoop offered while snp_ready is low"; end;
    blk[1 - b].snoop := true;
    blk[1 - b].snpaddr := a;
    for s : Stream do blk[1 - b].snpneed[s] := blk[1 - b].lastseq[s][a]; end;
    for i : Entry do
      if blk[1 - b].line[i].valid then
        if blk[1 - b].line[i].addr = a then blk[1 - b].line[i].pending := true; end;
      end;
    end;
  end;

end;

ruleset b : Block; a : Addr do

  -- L2 snoops a block at any time
  rule "l2 snoop"
    blk[b].snpleft > 0 & !l2snoop[b]
  ==>
  begin
    blk[b].snpleft := blk[b].snpleft - 1;
    l2snoop[b] := true;
    if blk[b].snoop then error "snoop offered while snp_ready is low"; end;
    blk[b].snoop := true;
    blk[b].snpaddr := a;
    for s : Stream do blk[b].snpneed[s] := blk[b].lastseq[s][a]; end;
    for i : Entry do
      if blk[b].line[i].valid then
        if blk[b].line[i].addr = a then blk[b].line[i].pending := true; end;
      end;
    end;
  end;

end;

ruleset b : Block do

  -- snp_ack once no line marked by the lookup is left in the block
  rule "snp_ack"
    blk[b].snoop & !(exists i : Entry do blk[b].line[i].valid & blk[b].line[i].pending end)
  ==>
  begin
    if !l2snoop[b] then error "snp_ack with no snoop outstanding"; end;
    for s : Stream do
      assert blk[b].sentseq[s][blk[b].snpaddr] >= blk[b].snpneed[s] "snoop: snp_ack before a covered store was written";
    end;
    l2snoop[b] := false;
    for w : Id do
      if blk[1 - b].write[w].valid then blk[1 - b].write[w].gated := false; end;
    end;
    blk[b].snoop := false;
    undefine blk[b].snpaddr;
    undefine blk[b].snpneed;
  end;

end;

ruleset b : Block; s : Stream; e : Epoch do

  -- fnc_done for a fence or an acquire; a two-stream request is kept on the scalar stream's boundary
  rule "fnc_done"
    e < blk[b].epoch[s]
    & blk[b].bound[s][e].kind != BK_RELEASE
    & !blk[b].bound[s][e].done
    & (blk[b].bound[s][e].mask != 3 | s = 0)
    & BoundaryMet(b, s, e)
    & (DONE_ANY_ORDER = 1 |
       forall u : Stream do
         forall f : Epoch do
           (InMask(blk[b].bound[s][e].mask, u) & f < blk[b].epoch[u]
            & ((u = s & f < e) | (u != s & f < blk[b].bound[s][e].other)))
           -> (blk[b].bound[u][f].kind = BK_RELEASE | blk[b].bound[u][f].done)
         end
       end)
  ==>
  var m : Mask; other : Epoch; last : Epoch;
  begin
    m := blk[b].bound[s][e].mask;
    if m = 3 then other := blk[b].bound[s][e].other; end;

    -- cluster side: the request must be the oldest outstanding one on each of its streams
    for u : Stream do
      if InMask(m, u) then
        if u = s then last := e; else last := other; end;
        for f : Epoch do
          if f < last then
            if blk[b].bound[u][f].kind != BK_RELEASE & !blk[b].bound[u][f].done then
              error "fnc_done out of order on a stream";
            end;
          end;
        end;
        if blk[b].bound[s][e].kind = BK_FENCE then
          assert !Unacked(b, u, last) "fnc_done before the fence's older lines were acknowledged";
        end;
      end;
    end;
    if blk[b].bound[s][e].kind = BK_ACQUIRE then
      assert blk[b].relacked[blk[b].bound[s][e].id] "acquire done before its release was complete";
    end;

    blk[b].bound[s][e].done := true;
    if m = 3 then blk[b].bound[1 - s][other].done := true; end;
  end;

end;

invariant "final image"
  Quiet(false) -> forall b : Block do forall a : Addr do ImageRight(b, a) end end;

-- with timeout 0 the last open lines stay in the block
liveness "every request completes"
  Quiet(!Timeouts());
