-- Brackley-WCB slice pipeline
--
-- One slice, one rule firing per core_clk cycle. The slot in the input
-- register (edge 2) is matched in the same cycle, the result sits in the match
-- register (edge 3) and the write register (edge 4), and the macros hold the
-- data after edge 5. Drain select runs only while the drain buffer is empty:
-- select, read beat 0, read beat 1, wait for dr_grant, send beat 0, send
-- beat 1, then the entry is free.
--
-- The top is the environment. It offers one slot per cycle (store, marker,
-- snoop), stamps epochs, keeps one snoop in flight, sends a store only when an
-- entry will be free for it at its match, and grants a waiting line within
-- GRANT_WAIT cycles. A store in the slot of a marker or snoop either waited for
-- its side bus, and is ahead of them, or was accepted at the next edge. The
-- later store has the new epoch, and the line that it opens is neither closed
-- by the marker nor marked by the snoop. In the RTL a release's marker rides in
-- the slot after its release store, or in the same slot if the store waited.
-- The model instead offers a release store only in the slot after a marker of
-- its stream, and stamps it with the epoch that the marker opened.
-- Timeouts and capacity close any open line at any cycle. The top may stop
-- sending at any time, after which every open line times out and the slice
-- must empty within QBOUND cycles (the deadlock check). Ordering holds are
-- left out (every epoch is released); the message model checks them. Data
-- bytes are not modelled: a store is lost exactly when its macro write is
-- still in flight, or comes later, at the drain read of its line, and that is
-- what the assertions check.
--
-- Sizes: two entries, two addresses, one-bit tags, both streams, a grant at
-- most one cycle after dr_req. Three entries ran past five minutes and were
-- cut. With two entries the top's credits keep a second snooped line from
-- taking merges, so BOUND (17 cycles from lookup to sn_done, the least that
-- passes) covers one marked line only. Release stores are modelled but off
-- (RELEASES = 0), since with them the base run did not finish in five minutes.
--
-- Revisions and switches:
--   ECO = 0  base: a snooped line takes merges for WINDOW cycles after the
--            lookup or until it is selected, then closes
--   ECO = 1  a snooped line refuses merges from the lookup; it stays open, is a
--            drain candidate while open, and closes after WINDOW cycles as in
--            the base, which is what the RTL builds
--   ECO_CLOSE        the ECO's lookup also closes the lines it marks (the
--                    model's first reading of the ECO)
--   ECO_NO_REFUSAL   the ECO without its refusal, as if the patch were left out
--   SNOOP_LAG        cycles from the lookup to the pending bits (0 or 1)
--   NO_WINDOW        base without the merge window (fails the drain bound)
--   NO_HIT_MASK      drain select ignores the store matched in the same cycle,
--                    which is the plan's write-in-flight mask as written
--   NO_SLOT_BYPASS   lookup does not see the line that its own slot's waited
--                    store opened
--   ECO_NO_INFLIGHT  ECO without refusing the marked lines' merges during the lag
--   MARKER_IGNORES_WAITED  marker closes the line of its slot's store even if the
--                    store did not wait (the slot order before st_waited)
--   SNOOP_IGNORES_WAITED   lookup marks the line of its slot's store even if the
--                    store did not wait
--   CHECK_BOUND      count the cycles from lookup to sn_done up to BOUND; else
--                    the count stops at WINDOW, which is all the base needs

const
  ECO             : 0;
  SNOOP_LAG       : 0;
  NO_WINDOW       : 0;
  NO_HIT_MASK     : 0;
  NO_SLOT_BYPASS  : 0;
  ECO_NO_INFLIGHT : 0;
  ECO_CLOSE       : 0;
  ECO_NO_REFUSAL  : 0;
  MARKER_IGNORES_WAITED : 0;
  SNOOP_IGNORES_WAITED  : 0;
  CHECK_BOUND     : 0;
  RELEASES        : 0;

  ENTRIES    : 2;
  NADDR      : 2;
  WINDOW     : 8;
  GRANT_WAIT : 1;
  BOUND      : 17;
  QBOUND     : 24;

type
  Entry  : 0..ENTRIES-1;
  Addr   : 0..NADDR-1;
  Stream : 0..1;
  Rank   : 0..ENTRIES-1;
  Count  : 0..ENTRIES;

  Slot : record
    store   : boolean;
    stream  : Stream;
    addr    : Addr;
    epoch   : 0..1;
    release : boolean;
    waited  : boolean;
    marker  : 0..2;
    snoop   : boolean;
    snpaddr : Addr;
  end;

  Line : record
    valid    : boolean;
    open     : boolean;
    tag      : Addr;
    stream   : Stream;
    epoch    : 0..1;
    release  : boolean;
    pending  : boolean;
    selected : boolean;
    age      : Rank;
    covered  : boolean;
  end;

  Stage : record
    valid : boolean;
    entry : Entry;
  end;

  DrainState : enum { D_IDLE, D_READ0, D_READ1, D_WAIT, D_BEAT0, D_BEAT1 };

var
  input  : Slot;
  line   : array [Entry] of Line;
  matchq : Stage;
  writeq : Stage;
  drain  : DrainState;
  drsel  : Entry;
  waited : 0..GRANT_WAIT;
  snoop  : boolean;
  snpaddr: Addr;
  lag    : 0..SNOOP_LAG;
  marks  : array [Entry] of boolean;
  since  : 0..BOUND+1;
  epoch  : array [Stream] of 0..1;
  lastmk : 0..2;
  quiesce: boolean;
  qcount : 0..QBOUND+1;

function ValidCount(): Count;
var n : Count;
begin
  n := 0;
  for i : Entry do
    if line[i].valid then n := n + 1; end;
  end;
  return n;
end;

function InFlight(i : Entry): boolean;
begin
  return (matchq.valid & matchq.entry = i) | (writeq.valid & writeq.entry = i);
end;

-- merge-allowed term of an entry for a store matched this cycle
function MergeAllowed(i : Entry): boolean;
begin
  if ECO = 1 & ECO_NO_REFUSAL = 0 then
    if line[i].pending then return false; end;
    -- During the lag only the lines that the lookup marked refuse merges. A line
    -- that its own slot opened for a later store keeps them, or a younger line of
    -- that address opens beside it and can drain first.
    if ECO_NO_INFLIGHT = 0 & snoop & lag > 0 & marks[i] then return false; end;
    return true;
  end;
  if NO_WINDOW = 0 & line[i].pending & since >= WINDOW then return false; end;
  return true;
end;

-- entry that the store in the input register merges into, or ENTRIES if it allocates
function MergeTarget(): Count;
var hit : Count;
begin
  hit := ENTRIES;
  if !input.store | input.release then return ENTRIES; end;
  for i : Entry do
    alias l : line[i] do
      if l.valid then
        if l.open & l.tag = input.addr & l.stream = input.stream & l.epoch = input.epoch
           & !l.release & MergeAllowed(i) then
          assert hit = ENTRIES "two open lines match one store";
          hit := i;
        end;
      end;
    end;
  end;
  return hit;
end;

-- line opened by the slot's own store
function Opened(i : Entry; hit : Count; nmatch : Stage): boolean;
begin
  return nmatch.valid & nmatch.entry = i & hit = ENTRIES;
end;

function Candidate(i : Entry; hit : Count): boolean;
begin
  alias l : line[i] do
    if !l.valid | l.selected then return false; end;
    if l.open & !l.pending then return false; end;
    if InFlight(i) then return false; end;
    if NO_HIT_MASK = 0 & hit = i then return false; end;
    return true;
  end;
end;

-- oldest pending candidate, else oldest candidate, else ENTRIES
function Select(hit : Count): Count;
var best : Count; pend : boolean;
begin
  best := ENTRIES;
  pend := false;
  for i : Entry do
    if Candidate(i, hit) then
      if best = ENTRIES then
        best := i;
        pend := line[i].pending;
      elsif line[i].pending & !pend then
        best := i;
        pend := true;
      elsif line[i].pending = pend & line[i].age < line[best].age then
        best := i;
      end;
    end;
  end;
  return best;
end;

function FreeSoon(): Count;
var n : Count;
begin
  n := ENTRIES - ValidCount();
  if drain = D_BEAT1 then n := n + 1; end;
  return n;
end;

function Quiet(): boolean;
begin
  return !input.store & !input.snoop & !snoop & !matchq.valid & !writeq.valid
         & drain = D_IDLE & ValidCount() = 0;
end;

startstate
begin
  undefine input;
  input.store := false;
  input.waited := false;
  input.marker := 0;
  input.snoop := false;
  undefine line;
  for i : Entry do line[i].valid := false; end;
  undefine matchq;
  matchq.valid := false;
  undefine writeq;
  writeq.valid := false;
  drain := D_IDLE;
  undefine drsel;
  waited := 0;
  snoop := false;
  undefine snpaddr;
  lag := 0;
  for i : Entry do marks[i] := false; end;
  since := 0;
  epoch[0] := 0;
  epoch[1] := 0;
  lastmk := 0;
  quiesce := false;
  qcount := 0;
end;

-- st: 0 no store, else 1 + 4*release + 2*stream + addr
-- mk: marker on no stream, the scalar or the vector stream
-- sn: 0 no snoop, else snoop of address sn-1
-- cl: 0 no close, else timeout or capacity closes entry cl-1
-- wt: the store waited for its side bus, offered only where the slot's marker
--     or snoop can act on the store
ruleset st : 0..8; mk : 0..2; sn : 0..NADDR; cl : 0..ENTRIES; gr : boolean; wt : boolean do
  rule "cycle"
    -- top: credits, one snoop at a time, release after its marker, bounded grant wait
    -- The guard runs for every instance of the ruleset in every state, so the
    -- cheap terms come first and the credit count last.
    (st <= 4 | RELEASES = 1)
    & (!wt | (st != 0 & (mk = ((st - 1) / 2) % 2 + 1 | sn = (st - 1) % 2 + 1)))
    & (!gr | drain = D_WAIT)
    & (drain != D_WAIT | waited < GRANT_WAIT | gr)
    & (!quiesce | (st = 0 & mk = 0 & sn = 0 & cl = 0))
    & (sn = 0 | (!snoop & !input.snoop))
    & (cl = 0 | line[cl - 1].valid)
    & (cl = 0 | line[cl - 1].open)
    & (st <= 4 | lastmk = ((st - 1) / 2) % 2 + 1)
    & (st = 0 | FreeSoon() - (input.store ? 1 : 0) >= 1)
  ==>
  var
    hit, pick, k : Count;
    n : Line;
    nmatch : Stage;
    freed : boolean;
    s : Stream;
    found : boolean;
  begin
    -- drain read: both beats must see every merged store
    if drain = D_READ0 | drain = D_READ1 then
      assert !InFlight(drsel) "store lost: drain read while a write to the line is in flight";
    end;

    -- drain select, from the tables as they stand this cycle
    hit := MergeTarget();
    pick := ENTRIES;
    if drain = D_IDLE then pick := Select(hit); end;

    -- match: merge or allocate
    nmatch.valid := false;
    undefine nmatch.entry;
    if input.store then
      if hit != ENTRIES then
        assert !line[hit].selected "store merged into a line selected for drain";
        if ECO = 1 then
          assert !line[hit].covered "ECO: a store younger than the snoop merged into a snooped line";
        end;
        nmatch.valid := true;
        nmatch.entry := hit;
      else
        found := false;
        for i : Entry do
          if !found & !line[i].valid then
            found := true;
            k := i;
          end;
        end;
        assert found "store matched with no free entry";
        n.valid := true;
        n.open := !input.release;
        n.tag := input.addr;
        n.stream := input.stream;
        n.epoch := input.epoch;
        n.release := input.release;
        n.pending := false;
        n.selected := false;
        n.age := ValidCount();
        n.covered := false;
        line[k] := n;
        nmatch.valid := true;
        nmatch.entry := k;
      end;
    end;

    -- marker after the store
    -- epoch[] already holds the epoch that the marker opens.
    if input.marker != 0 then
      for i : Entry do
        if line[i].valid then
          if line[i].stream = input.marker - 1 & line[i].open
             & (input.waited | MARKER_IGNORES_WAITED = 1 | !Opened(i, hit, nmatch)) then
            assert line[i].epoch != epoch[input.marker - 1] "marker closed a line of a later epoch than the one it ends";
            line[i].open := false;
          end;
        end;
      end;
    end;

    -- snoop lookup after store and marker
    if input.snoop then
      assert !snoop "second snoop in flight";
      snoop := true;
      snpaddr := input.snpaddr;
      since := 0;
      lag := SNOOP_LAG;
      for i : Entry do
        marks[i] := false;
        if line[i].valid then
          if line[i].tag = input.snpaddr & !(drain = D_BEAT1 & drsel = i) then
            if input.waited | !Opened(i, hit, nmatch) then line[i].covered := true; end;
            if (input.waited | SNOOP_IGNORES_WAITED = 1 | !Opened(i, hit, nmatch))
               & !(NO_SLOT_BYPASS = 1 & Opened(i, hit, nmatch)) then
              assert line[i].covered "snoop marked a line that holds only stores accepted after it";
              marks[i] := true;
            end;
          end;
        end;
      end;
    elsif snoop then
      if CHECK_BOUND = 1 then
        if since <= BOUND then since := since + 1; end;
        assert since <= BOUND "snooped line not drained within the bound";
      elsif (ECO = 0 | ECO_CLOSE = 0) & since < WINDOW then
        since := since + 1;
      end;
      if lag > 0 then lag := lag - 1; end;
    end;

    -- pending bits after the lag; ECO_CLOSE closes the marked lines
    if snoop & lag = 0 then
      for i : Entry do
        if marks[i] then
          if line[i].valid then
            line[i].pending := true;
            if ECO = 1 & ECO_CLOSE = 1 then line[i].open := false; end;
          end;
          marks[i] := false;
        end;
      end;
    end;

    -- window: the snooped lines close when the base's merges stop
    if (ECO = 0 | ECO_CLOSE = 0) & NO_WINDOW = 0 & snoop & since >= WINDOW then
      for i : Entry do
        if line[i].valid then
          if line[i].pending then line[i].open := false; end;
        end;
      end;
    end;

    -- timeout or capacity close; once the top is quiet every open line times out
    if cl != 0 then line[cl - 1].open := false; end;
    if quiesce then
      for i : Entry do
        if line[i].valid then line[i].open := false; end;
      end;
    end;

    -- drain state machine
    freed := false;
    if drain = D_IDLE then
      if pick != ENTRIES then
        for j : Entry do
          if line[j].valid then
            if j != pick & line[j].stream = line[pick].stream & line[j].tag = line[pick].tag
               & line[j].age < line[pick].age then
              error "order: younger line of a stream and address selected first";
            end;
          end;
        end;
        line[pick].selected := true;
        line[pick].open := false;
        drsel := pick;
        drain := D_READ0;
      end;
    elsif drain = D_READ0 then
      drain := D_READ1;
    elsif drain = D_READ1 then
      drain := D_WAIT;
      waited := 0;
    elsif drain = D_WAIT then
      if gr then
        drain := D_BEAT0;
        waited := 0;
      else
        waited := waited + 1;
      end;
    elsif drain = D_BEAT0 then
      drain := D_BEAT1;
    else
      freed := true;
      for j : Entry do
        if line[j].valid then
          if line[j].age > line[drsel].age then line[j].age := line[j].age - 1; end;
        end;
      end;
      undefine line[drsel];
      line[drsel].valid := false;
      marks[drsel] := false;
      undefine drsel;
      drain := D_IDLE;
    end;

    -- sn_done once every marked line has been sent
    if snoop & lag = 0 then
      if !(exists i : Entry do line[i].valid & line[i].pending end) then
        for i : Entry do
          if line[i].valid then
            assert !line[i].covered "snoop answered before a covered store was sent";
          end;
        end;
        snoop := false;
        undefine snpaddr;
        since := 0;
      end;
    end;
    if !snoop then
      for i : Entry do
        if line[i].valid then line[i].covered := false; end;
      end;
    end;

    -- write register, match register
    writeq := matchq;
    matchq := nmatch;

    -- next slot from the top, with epochs stamped at the port
    undefine input;
    input.store := st != 0;
    input.waited := wt;
    if st != 0 then
      s := ((st - 1) / 2) % 2;
      input.stream := s;
      input.addr := (st - 1) % 2;
      input.release := st > 4;
      input.epoch := epoch[s];
      if mk = s + 1 & !wt then input.epoch := 1 - epoch[s]; end;
    end;
    input.marker := mk;
    if mk != 0 then epoch[mk - 1] := 1 - epoch[mk - 1]; end;
    lastmk := mk;
    input.snoop := sn != 0;
    if sn != 0 then input.snpaddr := sn - 1; end;

    -- deadlock check: once the top stops, the slice empties within QBOUND cycles
    if quiesce & !Quiet() then
      qcount := qcount + 1;
      assert qcount <= QBOUND "slice does not drain after the top stops";
    end;
  end;
end;

rule "top stops"
  !quiesce
==>
begin
  quiesce := true;
end;
