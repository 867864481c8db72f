Port faults: slot order and stream capacity margin
==================================================

Two faults of the frozen RTL were seen at the block's ports in both
revisions (design review, cases P1 and P2). This record gives their
causes, the repairs, the tests that fail before and pass after them, and
the layout runs on the repaired RTL.

A store one edge after a boundary
---------------------------------

The router puts every marker and snoop into the slots two edges after its
acceptance, on both sides. A store accepted at the same edge E is in the
slot of E+1, or in the marker's own slot if it lost its side bus and
waited a cycle. The marker's slot can also carry a store accepted at E+1.
The slice applied the slot's store before its marker and closed the new
line of the slot's store with it, whatever edge the store came from. A
store of the boundary's stream one edge after a fence, acquire or release
so had its line closed with no cause of its own, and the next store to the
line opened a second one. A snoop in that slot marked the later store's
new line pending in the same way, and ``snp_ack`` waited for its drain.

The slot now carries ``st_waited``, set by the router for a store that
waited for its side bus (ae068b8). It is the one store of a marker's or
snoop's slot that is ahead of it, so the slice applies the marker and the
snoop to the slot's own store only with that bit: the new line's open bit
and ``store_snooped`` in ``wcb_slice_lines``. Every line that was open
before the slot was opened by a store accepted at or before E, so the
marker still closes every open line of its stream. The ECO revision's
patch changes only the merge-allowed term and carries the repair from the
base RTL; its comment on the lookup's own slot now says that the slot's
store was accepted at the snoop's edge or the next, which the interface's
ECO row lets join the line. The slice has one more input pin (``st_waited``,
north of ``st_release`` on the east edge) and one more flop.

The bench's new cases (branch s15-tb) on the RTL before and after:

==========================================  ==========================================  ========
Case                                        1a2b3cb                                     repaired
==========================================  ==========================================  ========
store one edge after a fence, acquire or    line written 17 to 62 cycles after its      pass
release (fences and acquire runs)           store, a later store opens a second line
store one and two edges after a snoop of    ``snp_ack`` after 19 cycles against 9,      pass
an absent line (snoops run)                 line written 15 cycles after its store
store at the boundary's or snoop's edge     pass                                        pass
that lost its side bus (controls)
==========================================  ==========================================  ========

The pipeline model offers a store in a marker's or snoop's slot either as
one that waited or as one that did not, with two new assertions and four
variants that must fail with the old order (branch s15-murphi). ``make
model`` passes all 28 variants, the longest in 205 s.

Full-line stores to random lines
--------------------------------

``vst_ready`` needs ``CREDIT_LEVEL`` (4) credits of the stream in every
slice. The stream capacity rule closed a stream's oldest open line only
when its free entries fell below ``CREDIT_LEVEL + DRAIN_AHEAD`` = 8, so
under full-line stores each slice kept about 20 lines open and sat four
entries above the ready level. One slice drains at most one line every 5
cycles, and a closed line frees its entry about ten cycles after its
close. When random line addresses sent several new lines to one slice in
that time, its credits fell below 4 and ``vst_ready`` fell for all.

The margin sweep (``tests/margin_sweep/sweep.sh``, 8c6f345) built the bench
for each ``DRAIN_AHEAD`` and ran two probes on it. The random-line probe
is the stream of the RTL issue (reset settings, L2 always ready,
acknowledges 1 to 60 cycles late, 20,000 cycles after 3,000 of warm-up),
six seeds. The pool probe sends 20,000 stores of 8 bytes to random lines
of a pool and counts the lines written to L2, which shows what the margin
takes from merging::

    DRAIN_AHEAD  in, 6 seeds       ready low    L2 lines, pool of 48 / 96 / 160 / 256
    4            0.9555-0.9613     775-891      480 / 1,267 / 3,298 / 9,430
    8            0.9880-0.9977     46-240       480 / 2,459 / 5,517 / 14,073
    10           0.9971-0.9999     3-57         480 / 2,010 / 8,640 / 15,909
    12           0.9980-1.0000     0-40         512 / 4,126 / 11,785 / 16,690
    14           0.9998-1.0000     0-4          832 / 6,330 / 14,191 / 17,730
    16           1.0000            0            1,702 / 12,316 / 16,083 / 18,319

Throughput is a target of the requirements and merging is not, so the
margin is the smallest that keeps one beat per cycle to four places on
every seed but for a few cycles: 14, so a stream closes its oldest open
line when its free entries fall below 18 (ed485fd). It costs merging over
working sets of about 100 to 250 lines: with one stream in use a slice
keeps at most 10 lines open where it kept 20. The watermark rule closes
lines ahead of the stream rule only with ``WATERMARK`` at 18 or more when
both streams are in use; its reset value of 4 was below the old level of
8 too. A drain arbiter that served a short slice first was tried in a
scratch copy: with a margin of 8 it gave 1.0000 on three seeds, but two
slices fed at the full rate could then keep every grant and starve the
others' lines, and capped to every other grant it fell to 0.998, so it was
left out.

The bench's workload run has a second phase with this stream (branch
s15-tb), held to the goal of its first phase, 0.99:

=========================  ==========  ===========  ================
Workload phase             1a2b3cb     repaired     vst_ready low
=========================  ==========  ===========  ================
consecutive lines          1.0000      1.0000       --
random lines, in           0.9580      1.0000       840 before, 0 after
random lines, out          0.9591      1.0000
=========================  ==========  ===========  ================

The ECO bench's case of a line opened in the snoop's own slot put its first
store one edge after the snoop and expected the snoop to cover it. The
interface's Snoops section covers only stores accepted at or before the
snoop's edge, so after the repair that store opens an uncovered line, and
the case now opens the line with a store at the snoop's edge that lost its
side bus. ``make bench-eco`` passes at both levels and ``make
bench-eco-case`` still fails on the one-edge window. The review run's entry
sweep waited for the line opened one edge after a snoop by ``snp_ack``; it
now waits up to 200 cycles for both lines of the address.

Coverage and mutants on the repaired RTL and the new bench, two jobs:

=====  ======  ========  ============  ==============
Level  Lines   Branches  Mutants, all  Mutants, control
=====  ======  ========  ============  ==============
top    99.8%   99.7%     26 of 30      17 of 20
slice  100%    100%      26 of 30      17 of 20
=====  ======  ========  ============  ==============

The RTL change gave a new draw, and the old bench on the repaired RTL
caught the same mutants, so the new cases change no count. Its survivors lie
outside the repaired logic, among them ``write_busy`` terms of the line
array, a bit of the epoch compare, the drain buffer's ``buffer_stream`` and
``read_beat_q``, and a slice reset of the capacity counters. Two cases added
to the review run (04270a9) catch four of the survivors, each applied by
hand to a scratch copy: a snooped open line that takes a store every
second cycle across its snoop, in every slice and in entry 9 of slice 0,
must reach L2 as one line (both ``write_busy`` mutants of ``wcb_slice`` and
the one of ``wcb_slice_lines``), and two stores in entry 19 of slice 0 must
merge in three epochs in a row (the epoch compare bit). Eight are judged
equivalent at the block's ports:

* the release store's merge term, since a release store finds no open line
  of its own epoch;
* the drain buffer's ``buffer_stream`` on beat 1 (two mutants), since
  ``wcb_drain`` takes a line's stream from beat 0;
* the byte-valid read enable (two mutants), which reads the same word of
  the same entry at READ1 or at both reads;
* ``buffer_epoch`` loaded in every state, from an entry that stays put from
  the pick to the second send;
* a register file written half a cycle early, which is never read in that
  cycle;
* the capacity counter's reset, which the two-flop reset path repeats (not
  in scan mode, where the reset comes from the pin).

Two have no test yet: the capacity close pick's ``beaten`` bit of row 9,
and the close of a snoop-pending line at expiry in entry 8. Five mutants of
the repair made by hand (the marker never closing the waited store or
always closing the slot's store, the snoop never or always marking it,
``st_waited`` inverted at the router) were each caught by the new cases or
their controls. With these cases the draw reads top 28 of 30 and 17 of 20,
slice 27 of 30 and 17 of 20 (fresh-clone CI at 69d9b5a).

Run S3: the repaired slice from synthesis
-----------------------------------------

Run S3 (``/var/cache/wcb-build-s15b``, ed485fd, 8 threads) is the committed
slice flow from synthesis on the repaired RTL: 25,327 cells (S: 25,366),
one flop more. Its global route stage ended::

    after swap slow: setup WNS -8.5 TNS -29.5, hold WNS 19.5 TNS 0.0 (ps)
    after swap fast: setup WNS 210.7 TNS 0.0, hold WNS 8.3 TNS 0.0 (ps)
    global route: utilization 53.1%

with 312 units of overflow on its last route (S: 261). The worst paths run
from ``in_tag`` through the match compare and the allocation to
``u_lines.chosen_q`` and ``open_q``, with the store input register's gated
clock 112 ps later than the line array's. The detailed route converged
more slowly than S's and left 116 violations after its 20 passes::

    pass      0      1      2     3     4     5     6     7     8    9   10   11   12   13   14   15   16   17   18   19   20
    S3    25198  13506  15735  6202  3513  2257  1788  1339  1114  911  620  465  348  285  250  191  152  159  129  129  116

Its resume round stopped on a pin without access (``write_mask[2]``'s scan
input), took that net off and ran again from 201 violations, and had
reached 13 at its pass 10 of 16 when this record was written::

    pass      0    1    2   3   4   5   6   7   8   9  10
    resume  202  201  201  90  86  70  64  52  52  13  13

Scripted mend of the faults that rerouting keeps
------------------------------------------------

S2's one fault (record 34) stayed through three reroutes, each of which
keeps every pin where it is, and S3's hot spot lies in the same logic above
the middle macro (x 34 to 40 um, y 63 to 69 um). The resume stage of both
levels now ends with a mend (``flow/lib/mend.tcl``, 41dafc9 and a302e29):
the nearest cell with a pin on a fault's net moves two sites away from the
fault, then four, with every other cell locked, and its nets are routed
again. The top got the slice's resume stage between repair and finish, for
T3's stall at 433 violations in its south margin. On a copy of S3's routed
database with its 116 faults, the mend's reading and moves (no route)
found a cell within 1 um for 74 faults, moved 41 cells by two sites with
no displacement in legalization, and found no cell for 42 faults. Neither
stage has yet run a route with the mend.

What was not run
----------------

S3 had not finished its route stage when this record was written, so the
repaired RTL has no routed, extracted or signed-off slice, no slice views,
no top and no ECO revision layout. A top on preliminary slice views, written
from S3's clock tree stage with estimated wires, was started in
``/var/cache/wcb-build-s15p`` at low priority to run the new top resume
stage. Its global route stage routed 207 detoured nets again (22,785 to
19,023 um of guides), and it was stopped in its detailed route's second
pass (13,408 violations after the first, T3 12,050) to leave the cores to
S3, so the top resume stage has not run. It was a trial, and its figures
are not results of the repaired design.
