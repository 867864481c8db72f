Slice: guides moved around the macros, and repairs on extracted wires
=====================================================================

Record 29 left E3's slice route at 10 violations after the resume round,
8 of them M4 shorts on the three nets whose global guides crossed the
valid macro. This record finds why the global router takes a net across a
macro, moves such guides around the macro before the detailed route, and
moves the last repairs of slew, hold and setup to where the route no
longer changes under them. Every run here starts from E3's global route
database (``/var/cache/wcb-build-s11e/wcb_slice/5_1_grt.odb``, the slice
flow's global route stage, 8 threads), so the runs differ only in what
comes after it.

Why guides cross a macro
------------------------

The global router saves each gcell's capacity and usage per layer in the
database. Read from E3's global route over the valid macro's columns
(x 59.9 to 66.7 um), the room left on M2 and M4 together is 0 to 2 tracks
per gcell in every row of the band under the macro (y 0 to 16.2 um), with
-1 and -2 in some rows, and -1 over the macro itself in exactly the four
rows where net449, net510, _18464_ and net593 cross it on M4 (y 21.1, 23.4,
26.2 and 30.2 um). The twelve rows just above the macro (y 44.5 to 50.7 um)
have 2 to 6 tracks left in each of those columns, and the east bay beside
the macro 10 to 20. So a way round over the top of the macro had room,
but it leaves the net's bounding box: net593 runs from y 8.4 to 36.2 um,
and the router's maze search keeps to the box and a margin. It then takes
the overflow across the macro, where M1 to M4 are blocked, and the
detailed router, whose windows are a few gcells wide, cannot find the way
round either.

The detour
----------

``flow/lib/guides.tcl`` takes each run of a net's M2 to M4 guide that
crosses a macro (the census of record 27: beyond the 0.7 um pin strips
and 0.6 um of the foot and top) and moves the stretch over the macro to
the row (or column) outside every macro where the global route's saved
room makes the way cheapest: a step through a gcell with room costs 1, one
through a full gcell 40. Its legs stand at columns of the run's own parts
outside the macro, which stay as they were, so every branch that joined
the run stays joined. The detour takes both layers of its direction (M2
and M4, or M3 and M5), and its four corners every layer from M2 to M5 with
the vias between. A new stage between the global and detailed route
(``flow/wcb_slice/prep.tcl``, database ``5_1_prep``) runs it. On E3's
global route it moved 4 nets (net449, net510, _18464_, net593), all over
the top of the valid macro, and left 4 nets whose runs end inside a macro
within 1.3 um of its pin edge corner (_06945_, _18453_, older[395],
clknet_leaf_8_match_clk), where E3's route had found its way.

Run B: the detour alone
-----------------------

Run B (build folder ``/var/cache/wcb-build-s12d``, 7 threads) is the
prep stage as committed in db39d90, on E3's global route; its database is
byte for byte the one that the committed stage writes. Its detailed
route, against E3's::

    pass      0      1      2     3     4    5    6    7    8    9   10  11  12  13  14  15  16  17  18  19  20
    B     21688  11092  12138  3865  1739  883  576  391  341  255  101  86  53  44  27  18  18  21  14  13  13
    E3    21861  10869  12503  3485  1570 1009  751  542  408  283  140 103  63  44  39  36  27  47  45  45  45
    resume   70     70     70    24    17   17    4    4    3    3    3   3   3   3   2 (B)

Round 0 ended at 13 (E3: 45) and the resume round at 2, the fewest of
any slice route, after 1 h 34 min for both rounds. Neither of the 2 is on a
moved net: a spacing fault of net3322 against data_macro[3]'s back edge
(x 44.82 um, M4) and a short of net812 against the valid macro's pin edge
(x 67.86 um, M4), the same class as E3's two edge faults (net3456, net822).
No net of B's route crosses a macro on M4 any more.

Extracted (``rcx_patterns.rules``), B's route reads setup +15.2 ps at SS
and hold +0.2 ps at FF. The routed slice from the finish stage's image,
with the valid macro standing higher at the east end of the row:

.. image:: wcb_slice_routed_b.png

B's route was filled and streamed as it was, with no repair stage (build
folder ``/var/cache/wcb-build-s12g``: the route copied as ``5_2_repair``,
then the finish, GDS and views stages of db39d90), and signed off with
``signoff run signoff/wcb_slice.toml -j 2 --only
layout,decks,timing,logic,goals`` (signoff 1.6d, 23 minutes):

=============  ======  ==============================================================
Check          Result  Figure
=============  ======  ==============================================================
routing        open    the 2 router violations above
lvs            pass    no short and no open; fails only on its pending row, which
                       nothing fails under
slack          pass    every item at every corner in both modes: setup +15.2 ps
                       (SS, in_tag[0] to u_lines.pending_q[1]), hold +0.16 ps (FF,
                       write_data[27] to data_macro[0]'s wdata_in[27]); shift hold at
                       timeout_q[3] +17.1 ps at SS and +8.3 ps at TT; fails only on
                       its pending row
electrical     open    slew over 320 ps on 33 pins at SS and 3 at TT in each mode,
                       worst _42552_/B1 391.5 ps
clocks         pass    port skew 35.7 ps at SS (at most 53.3), clock slew 33.4 ps
ir             pass    VDD 0.421% (2.95 mV at data_macro[3]), VSS 0.375%
power          pass    44.69 mW on the workload at TT, 38.41 mW of it the macros
drc            pass    deck: 0 violations on 36 of 99 windows; 8,922 stock markers
equiv, rtl     pass
=============  ======  ==============================================================

The verdict was SIGNOFF FAIL with 18 checks passed: lvs and slack failed on
their pending rows only, and routing and electrical were open. So the
raised valid macro and the detour closed the slice's lvs (E3: one short
group through two crossing nets) and, with the shift mode's hold repairs
that the global route stage makes, its slack; the shift mode's input hold
that E3 missed by 1.2 ps at timeout_q[3] now has 8.3 ps at TT.

Repairs before the detailed route: runs C and E
-----------------------------------------------

The global route stage repairs slew once more after its hold buffers, but
the shift mode's hold buffers, the legalization and its third route come
after it, and E3 ended with 26 pins over the kit's 320 ps at SS (31 on the
routed slice). Run on E3's global route, ``repair_design`` found 36
violations and mended them with 68 buffers in 35 nets, so the prep stage
first repaired slew and load, hold at 15 ps, and the shift mode's input hold
with a 15 ps margin (97 buffers, timeout_q[3] and [9] among them), then
legalized and routed globally again, incrementally. At the estimate that
left no pin over the slew limit, setup +10.8 ps, hold +15.1 ps at FF, 55.4%
utilization. But the detailed route ran far behind E3's:

====  =============================================  ======  ======  =======  =======
Run   Prep stage                                     Pass 4  Pass 7  Pass 17  Stopped
====  =============================================  ======  ======  =======  =======
E3    none (record 29)                               1,570   542     47       --
C     repairs, every cell legalized                  4,985   2,908   --       pass 8
E     repairs, only new and resized cells legalized  3,463   1,687   187      pass 18
B     the detour only                                1,739   391     21       --
====  =============================================  ======  ======  =======  =======

Legalizing every cell moved them by 582 um in all and gave 953 nets other
gcells in their guides; with the other cells locked, 283 um and 151 nets.
A full global route in place of the incremental one (C3, not routed) left
30 pins over the slew limit again and 17 crossing runs. The prep stage
therefore keeps the detour only, and the repairs are made on the routed
slice.

Repairs on extracted wires
--------------------------

The repair stage now also takes off the signal nets that the route's
violations name and routes them again with its repairs' nets; when the
reroute leaves violations, it runs a resume round in a session of its
own, as the route stage does; and at its end, in one more session, it
mends setup and slew on the extracted wires by threshold swaps only:
``repair_timing -sequence vt_swap``, then the drivers of pins over the slew
limit one threshold faster per round. A swap keeps the cell's footprint
and pins, so the route and its extraction stand.

On B's route (the repair stage of 152cec2, 8 threads, in B's build
folder) the stage found 16 slew violations (12 buffers, 2 resized cells), no
functional hold miss, and 4 shift mode input registers short of hold; with
the 2 violations' nets it took the wires off 37 nets. Its reroute::

    pass     0    1    2    3   4   5   6   7  8  9 10 11 12 13 14 15 16 17 18 19 20
    repair 1688  496  345  154  83  70  63  63  7  7  7  3  3  3  3  2  2  2  2  2  2

ended at 2, again on net812 at the valid macro's pin edge, now shorted to
VDD there as well as to the macro. Extracted, setup read -62.3 ps at SS
(TNS -5,842.2 ps), the new buffers' nets having been timed on estimated
wires, and the threshold swaps (``repair_timing -sequence vt_swap``, 22
cells, and one slew driver) took it to +0.1 ps with FF hold at +0.5 ps. But
its sign-off found 50 nets open and without parasitics: the swaps were
made with the incremental global route open, and each swap took its
cell's nets' wires off (23 cells, 50 nets). The swaps are now made with
``replace_cell`` in a session of their own, every cell on a failing
setup path one threshold faster per round, with no resizer repair and no
global route in that session; on the top below this kept every wire. The
stage so changed (c6533ee) was run again on B's route (B2, 7 threads). Its
reroute went pass for pass as the first one and ended at the same 2
violations; the 381 swaps on every failing path took setup to +28.0 ps at
SS but FF hold from +0.5 to -2.9 ps (TNS -8.3 ps), since paths that are
short at FF go through the same cells. So the swaps now go endpoint by
endpoint from the worst, one cell of its worst path at a time until the
endpoint passes, and a swap is taken back when any pin of its cell then
has less than 0 ps of hold slack at any corner (37ad76b). B2 was not
signed off. A third run of the stage, with those swaps, on B's route (B3,
``/var/cache/wcb-build-s12h``) had not ended when this record was written.

On E3's routed slice the same threshold swaps took the slew pins from 31
to 16 with setup and hold unchanged (a trial, not saved): the swaps alone
do not mend the INVx1 and BUFx2 drivers over 30 to 40 um.

The top's repair stage on E3's slice views
------------------------------------------

Record 29's top on E3's slice views (``/var/cache/wcb-build-s11t``, the top
flow of fc817d8, 8 threads) went through its repair stage here. Extracted
before it, the routed top read setup -69.2 ps at SS and hold -49.2 ps at FF
(347 endpoints). The stage added 48 slew buffers and 362 hold buffers,
took the wires off 855 nets (1,768 on s10i's views), and its reroute ended
with no violation after 9 passes (36 minutes in all). Extracted: hold +3.4
ps at FF, but setup -98.4 ps at SS on the drain joins, such as
``u_slice0/dr_data[250]`` through three OR joins and a BUFx2 repeater
driving 37.6 fF to ``u_drain.in_beat_q[288]``, since its setup repair had
timed the rerouted nets on estimated wires. Threshold swaps on the
extracted wires, as a trial on that database (not saved), took setup to
+0.5 ps with ``repair_timing -sequence vt_swap`` (10 cells) and to +14.5
ps with swaps in a session of their own on every cell of each failing
path (148 cells, 11 slew drivers; FF hold +3.4 to +5.1 ps), and to +5.9
ps with the committed endpoint by endpoint swaps (34 cells, 14 slew
drivers, FF hold unchanged), with no net left without its wires in
either, so both levels' repair stages now end so. Nine
pins stay over the slew limit at SS there,
on nets that cross a whole slice on M6 and M7 between repeaters in the
channels (for example 94 um and 50 fF from a BUFx16f), which no driver
size mends; the top was not finished on these views.

The top on the slice of B's first repair
----------------------------------------

The top was rebuilt from its floorplan on the views of B's first repair
stage (build folder ``/var/cache/wcb-build-s12t``, main's top flow of
116979d, 8 threads); those views come from the database with 50 unrouted
nets, so their timing is somewhat optimistic, and the run measures the top
flow only. Its clock tree stage stopped at 14 SLVT delay buffers with the
slices' registers 18.5 ps late at FF, and its global route read setup
-56.1 ps at SS and hold -7.0 ps at FF after repair. Its first start was
stopped in the global route stage by a kill aimed at a sign-off run that
had been started from the same shell command, so the stages from the
global route on were run again. The detailed route ended with no
violation after 8 passes (13,788, 1,809, 1,455, 120, 5, 3, 2, 2, 0); the
repair stage (with the swaps of 37ad76b) had not ended when this record
was written.

What is left
------------

- The 2 route violations of B are M4 wires in a macro's edge strip, a
  class that each slice route since record 27 has ended with; E3 had two
  of them too.
- Slew on B's route (33 pins at SS) needs the repair stage with the swaps
  that keep hold, then sign-off; the repair's reroute put net812 against
  VDD, which the sign-off's lvs would count as a short.
- The top is to be rebuilt on the slice that is signed off; its nets that
  cross a whole slice between channel repeaters keep their slew over the
  limit.
- The ECO stage was not run on B's slice; its database route of record 19
  holds every routed net as special wiring, which left 5,321 violations on
  the c8a6f9b base.
