Slice: the committed flow from synthesis, and detoured global routes
====================================================================

Every slice result since record 29 started from E3's global route, and R1c
was the repair stage run three times on its own output. This record runs
the committed flow from synthesis, finds why nets that the repair stage
routes again come out long, and mends the last macro crossing that the
route preparation stage left.

Stage stamps
------------

Each OpenROAD stage's stamp hashed every script in ``flow/lib``, so a
change to the guide scripts redid the slice from its floorplan. A stage's
stamp now hashes ``flow/lib/platform.tcl`` and the ``flow/lib`` scripts
that its own script sources (74eab23), so a change to ``guides.tcl``
redoes only the route preparation and repair stages.

Run S: the committed flow from synthesis
----------------------------------------

Run S (``/var/cache/wcb-build-s14a``, 8 threads) is ``make route-wcb_slice``
at 74eab23 from an empty build folder, with the route preparation stage
now moving every net's M5 run off the macros' pin edges (63 nets), as the
repair stage did for net812 in R1b. Synthesis to global route took 18
minutes and gave 25,366 cells, the same count as before. At the global
route stage's end::

    after swap slow: setup WNS 11.2 TNS 0.0, hold WNS 26.7 TNS 0.0 (ps)
    after swap fast: setup WNS 193.2 TNS 0.0, hold WNS 3.3 TNS 0.0 (ps)
    global route: utilization 55.0%

with 112, 148 and 261 units of overflow on its three routes (E3: 106, 189
and 228) and 156 hold buffers for the shift mode's inputs (E3: 172), so
the stage does not give E3's database again, though its figures are close.
The detailed route (1 h 39 min, peak 15.7 GB)::

    pass      0      1      2     3     4     5    6    7    8    9   10  11  12  13  14  15  16  17  18  19  20
    S     22939  11767  12975  3677  1821  1269  912  693  538  374  170  64  54  45  45  44  44  44  26  23  22
    resume   75     75     75    28    28    10   10    8    8    8    8   8   8   3

All 3 left are net591's, on M4 over the valid macro at y 31.68 um::

    violation type: Short
        srcs: net:net591 inst:u_valid.u_macro
        bbox = (62.0640, 31.6800) - (67.8760, 31.7040) on Layer M4

Extracted, the route reads setup +6.5 ps at SS and hold +3.1 ps at FF,
with 7 nets over the slew limit, 6 of them with guides that run far beyond
their pins.

net591 across the valid macro
-----------------------------

net591 runs from an inverter at (56.3, 8.2) um, below the macro row
between data_macro[3] and the valid macro, to the port buffer output591 at
(88.0, 33.6) um. Its global guide climbs the channel on M5 and crosses the
valid macro on M4 from x 55.9 to 68.4 um, into the gcell over the macro's
pin edge, and goes on east from the next gcell. The route preparation
stage's crossing census named it and left it::

    guides: crossing left: net591 M4: run ends inside a macro

since the run's last gcell touches the macro's box. A run whose last gcell
only touches the macro, and whose next gcell is open, now ends there for
the detour's plan, and a guide of the net on the same layer and row within
the run goes with it. The M5 runs are moved off the pin edges before the
crossings are planned, since net591's M5 run in the pin edge column held
its join there. On S's global route the stage then moves net591 over the
macro's top (y 46.7 um), 5 nets in all, with 8 runs left that reach over
a macro's pin edge corner (3a52c4f).

Detoured global routes
----------------------

R1c's last slew misses are the four far loads of net4477, a BUFx24 that
drives eight tag comparator inputs over 285 um of routed wire for a pin
span of 65 um (492.2 ps at SS). Its guides, read from R1c's repaired
database, run 306 um: south to the macros' top edge, along it, up the
slice's west side to its north edge and back. The routed wire follows them.
Counted over the whole slice, 346 signal nets have guides longer than 1.5
times their pins' half perimeter plus 20 um (``detours::find``).

A net routed while the negotiation still had overflow keeps its detour
when the overflow clears, and the incremental global route takes again
only nets whose pins change in its session. ``detours::reroute`` takes the
detoured nets' pins off while the incremental route starts and puts them
back before it ends, so that they alone are routed again. The trials, each
a global route session on a saved database (``/var/cache/wcb-build-s14g``):

================================  ======  ==================  ===========
Database, nets routed again       Nets    Their guides, um    Still long
================================  ======  ==================  ===========
R1c repaired, every detoured net  346     40,572 to 39,191    288
S's grt stage, every detoured     339     39,522 to 34,603    203
R1c repaired, net4477 alone       1       306 to 306          1
  the same, reserves off          1       306 to 188          1
  in the repair's own session     1       306 to 197          1
T1's top grt stage, every one     202     22,511 to 13,068    96
================================  ======  ==================  ===========

The slice's core is full in the global router's count: the match logic
keeps overflow at every slice global route, so a net routed there after
every other goes round, and only with the layers' reserves off does
net4477 come near its span. The detailed router has the room that the
reserves hold back. The top is not full over the slices: M6 over S3 keeps
3 to 4 free tracks per gcell row, and its detours shrink to 58% when
routed again.

The flow now routes detoured nets again in three places: the top's global
route stage after its last route, with no overflow allowed (7be2cc9); the
top's repair stage for the nets it reroutes; and the slice's repair stage
for the nets it reroutes, with the reserves off (92be2dd). The slice's
repair stage also reroutes a net with slew misses whose guides are
detoured even when no repair touched it, since its driver cannot be sized
past its detour.

One trial was taken out again. R1d (``/var/cache/wcb-build-s14r``, 4
threads) gave net4477 guides over its pins' whole box on M2 to M5 instead:
the repair stage's reroute went 200, 157, 149 and 62 violations in passes
0 to 3, then its fourth pass ran on one worker for over 15 minutes and was
stopped.

Run S2: the committed flow of 3036ee8
-------------------------------------

Run S2 (``/var/cache/wcb-build-s14b``, 8 threads) is ``make gds-wcb_slice
views-wcb_slice`` at 3036ee8 in a build folder that held S's stages up to
the global route: their inputs are unchanged since 74eab23, so make kept
them, and S2 is the committed flow of 3036ee8 from synthesis. The route
preparation stage moved 63 nets' M5 runs and 5 nets around the macros,
net591 among them. The detailed route (1 h 34 min beside the top's route)::

    pass      0      1      2     3     4     5    6    7    8    9   10   11  12  13  14  15  16  17  18  19  20
    S2    22774  11577  12989  3809  1987  1234  886  608  491  396  218  134  63  50  26  16  14  14  14   5   5
    resume   58     58     58    17     8     8    2    2    2    2    1    1   1   1   1

The one left is an M3 spacing fault between _17411_ and VDD at (36.5,
64.8) um, in the logic above the middle macro; net591 routed clean.
Extracted, the route read setup +10.5 ps at SS and hold +1.5 ps at FF,
with 5 nets over the slew limit, all detoured.

The repair stage sized the 5 drivers, rerouted 25 nets (24 for repairs
and the fault's net), routed 13 of them again without the reserves (their
guides 1,895 to 1,545 um) and gave the 6 still detoured straight guides.
Its detailed reroute::

    pass     0     1    2    3    4    5    6    7    8    9   10  11  12  13  14
    S2    2137  1013  946  510  363  277  245  171  159  139  111  84  62  36  34
    pass    15  16  17  18  19  20
    S2      34   3   3   3   2   2

Repaired and extracted it read setup +11.3 ps at SS and hold +1.8 ps at
FF. The 2 left were the route's one fault again and one more, so a resume
stage now follows the repair stage (``flow/wcb_slice/resume.tcl``,
880ce83): a new session on the repaired database that reroutes the
violations' windows to pass 16, as the route stage's resume round does.
On S2 it went 33, 33, 33, 5, 5, 1 and stayed at 1 to pass 16::

    violation type: Metal Spacing
        srcs: net:_17411_ net:VDD
        bbox = (36.5250, 64.7830) - (36.5400, 64.8170) on Layer M3

the same fault that the route left, 15 nm of M3 spacing to the supply in
the logic above the middle macro, which the route's resume round, the
repair's reroute of _17411_ and this round each left where it was. The
finish stage read setup +11.3 ps at SS and hold +1.7 ps at FF, at 55.0%
utilization with 30,074 cells besides fillers and taps.

The routed slice of S2, from the finish stage's image:

.. image:: wcb_slice_routed_s2.png

Run T3: the top on R1c's slice views
------------------------------------

Run T3 (``/var/cache/wcb-build-s14t``, 7be2cc9, 4 threads to global
route and 6 after) is the top from synthesis on R1c's slice views, with
its global route stage routing its detoured nets again::

    global route slow: setup WNS -210.1 TNS -710.0, hold WNS 20.8 TNS 0.0 (ps)
    global route: 198 detoured nets routed again, their guides 20860 to 17785 um, 144 still detoured
    after repair slow: setup WNS -31.6 TNS -63.8, hold WNS 4.2 TNS 0.0 (ps)
    after repair fast: setup WNS 241.9 TNS 0.0, hold WNS -7.0 TNS -22.4 (ps)

In the stage's own session the reroute shortened the detours less than in
the trial on T1's saved global route (58% there). The detailed route
reached 0 violations at pass 15::

    pass     0     1     2   3   4   5  6  7  8  9 10 11 12 13 14 15
    T3   12050  1662  1369  58  17  14  1  1  1  1  1  1  1  4  3  0

Extracted, it read setup -29.6 ps at SS and hold -10.0 ps at FF, with 6
nets over the slew limit (T1 on the same kind of route had 15 pins at SS).
The repair stage rerouted 154 nets, 2 of them detoured (319 to 215 um of
guides), and stopped once on a pin without access
(``u_drain.skid[1].word_q[4]``'s scan enable), after which its reroute
stalled::

    pass     0    1    2    3    4    5    6 ... 20
    T3    1517  692  680  441  439  434  433 ... 433

The 433 are shorts and spacing faults in the south margin at x 99 to 108
um, y 1.4 to 1.5 um, between join nets (``u_west_join1.joined[255]``,
``east_join2[336]``, ``dr_data[19]``) and the nets of new repair buffers
(net7601 to net7628). After the threshold swaps the finish stage read
setup +6.9 ps at SS and hold +5.0 ps at FF, and no pin over the slew limit
at SS (worst ``output678/A``, 299.0 ps against 320). The top's slew misses
are so gone where its global route is laid straight, but its repair
stage's reroute does not converge in that margin; T1's reroute of 382 nets
had reached 0 there.

The ECO on R1c's slice
----------------------

The ECO stage's setup loss of E1 is found and mended in record 35: the
edit now moves the loads of gates that only invert a signal onto nets of
the base, so it adds no cell, and ECO nets that the global route detours
get straight guides. The same straightening now serves the slice's repair
stage (``detours::straighten``).

Sign-off of S2
--------------

``signoff run signoff/wcb_slice.toml -j 6`` (signoff 1.6d, 15 min, in the
worktree of 880ce83, which has no copy of the locked limits beside it, so
lock was not applicable there; CI runs lock) on S2's final database:

===========  =======  ==================================================
Check        Verdict  Figure
===========  =======  ==================================================
routing      FAIL     1 M3 spacing fault, VDD and _17411_ at (36.532,
                      64.800) um; the other 5 items pass
electrical   FAIL     every slew and load item passes at each corner
                      and mode (worst slew _27497_/A2 306.3 ps at SS);
                      failed only on R1c's pending row, now removed
slack        PASS     setup +11.3 ps (SS, u_drain.candidate_q[0] to
                      dr_req), hold +1.65 ps (FF, write_mask[6] to
                      data_macro[0]), both modes
clocks       PASS     port skew 42.4 ps (SS), 0 of 775 port registers
                      over
ir           PASS     VDD 0.421% at data_macro[3], VSS 0.321%
power        PASS     44.68 mW (TT, workload)
record       OPEN     cell area 4,055.9 um2, setup, hold and wire length
                      370,980 um outside 2% of the row of cbb8cc7
===========  =======  ==================================================

The other checks run passed (lvs, drc, equiv, gatesim, mutants, bench,
coverage, rtl, corners, parasitics, macros, sdc, constrained, exceptions,
crossings, placement, grid, size, structure, design, goals); lock, frozen,
antenna, rebuilt, levels and faults were not applicable. Verdict SIGNOFF
FAIL, on routing and electrical's pending row. With the pending rows as
now committed (the electrical row removed, a routing row added), a run of
routing, electrical and record alone on the same database (4 min) read
electrical PASS and routing and record OPEN.

Not run
-------

The slice of S2 is not signed off while its one route fault stands. The changes of record 33 (smaller
repeaters, register files ahead of the flops, chains by clock gate) are
merged but have run only to global route: no route, repair, sign-off,
scan shift run or ECO run has been made with them, and the next slice run
of the committed flow takes them. The top was not rebuilt on S2's views,
and T3 is not signed off. The ECO was not applied to S2, which is not a
signed-off base. Whether the route stage's resume round, the repair
stage's reroute or the new resume stage leaves the same kind of fault at
another place was not read on other runs.
