Slice: the macros' edge strips, and detours at the top
======================================================

Run B of record 31 ended its slice route at 2 violations after the resume
round, both on M4 at a register file macro's edge. This record finds what
the router did there, blocks the strips that it used, and reads why the
top's last slew misses are on nets that cross a slice. Every slice run
here starts from E3's global route database, as in record 31, so the runs
differ only from the route preparation stage on.

The edge strips
---------------

The register file's LEF has its M4 obstruction from x 0.100 to 8.260 um
of its 8.360 um width, over the full height, and its signal pins are the
last 0.024 um of the pin edge (x 0 to 0.024 um in the master, the east
edge as placed, since every macro is mirrored). Between the outline and
the obstruction each macro so has a strip 0.100 um wide that is inside its
outline but free on M4, and the M5 tracks above it are free too. The two
faults of run B are M4-M5 vias that the router put in those strips, read
from B's routed database:

========  ====================  ============  =====================  ==================
Net       Macro, edge           Via at x um   Via's M4 pad, x um     Obstruction edge
========  ====================  ============  =====================  ==================
net812    u_valid, pin edge     67.884        67.861 to 67.907       67.876 (short)
net3322   data_macro[3], back   44.842        44.819 to 44.865       44.866 (spacing)
========  ====================  ============  =====================  ==================

The kit's VIA45 has an M4 pad 0.046 um wide, and M4 wants 0.024 um of
spacing, so a via in a strip is legal only with its centre 0.047 um or
more inside the strip from the obstruction's edge. net812 comes down from
M5 over the valid macro to its pin waddr_in[0]; the same class (a wire or
via in a macro's edge strip) has ended every slice route since record 27.

Run R1: the strips blocked on M4
--------------------------------

The route preparation stage now puts a routing blockage on M4 in each
strip (``flow/lib/edge_strips.tcl``), over the part of the strip that
keeps an M4 spacing from every pin shape in it and, beside a signal pin,
room for an access via's pad centred on the pin: x 0 to 0.072 um of the
back strip (the supply pins' tips start at 0.096 um) and 0.013 um of the
pin strip, between the supply pins' tips and the signal pins. Between a
blockage and the obstruction or a pin there is then no room for a pad and
two spacings. The strips are narrower than a gcell, so the global route
does not see them. Run R1 (``/var/cache/wcb-build-s13a``, 8 threads, commit
8d774c6) is E3's global route through this prep stage and the route
stage::

    pass      0      1      2     3     4     5    6    7    8    9   10   11  12  13  14  15  16  17  18  19  20
    B     21688  11092  12138  3865  1739   883  576  391  341  255  101   86  53  44  27  18  18  21  14  13  13
    R1    17975  10807  12405  3322  2032  1358  976  625  461  323  195  134  84  62  43  20  19  19  18  18  17
    resume   80     80     80    31    31     2    2    2    2    2    2    2

The back edges stayed clean (no fault like net3322's), but the route ended
at 2 violations on net812 again, one pad at x 67.932 um against the new
blockage (a short) and against the obstruction (spacing). net812 runs from
wire815, north of the valid macro, down to waddr_in[0] on the pin edge,
and its global guide is an M5 run in the gcell column x 67.83 to 68.40 um
from y 54.15 down to the pin's row at 32.49 um. That column holds the
macro's pin edge: its M5 tracks at x 67.884 and 67.932 um stand over the
strip, and only the ones from 67.980 um on can come down to M4. The global
router counts all of them as room, and the ones outside were taken.

Run R2 (``/var/cache/wcb-build-s13b``, 7 threads, 301ad0c) added an M5
blockage one wire wide from the obstruction's edge into each pin strip,
which takes those two tracks out of use. Its route was worse (26 after 20
passes against R1's 17, and 40 at the fifth pass of the resume round, when
it was stopped) and net812 then came down on the next track west, over the
macro itself: an M4 wire from x 67.813 to 67.917 um at y 31.644 um, a short
against the obstruction, VSS and the blockage. So the faults follow the
guide, and the M5 blockage is not kept in the flow.

R1's repair stage (same folder, 8 threads) put in 4 hold buffers for the
shift mode's inputs and the slew repairs, and rerouted 34 nets (33 for the
repairs, net812 for the route's violations)::

    pass      0    1    2    3   4   5   6  7  8  9  10 ... 17
    reroute 1250  400  246  109  77  67  67  6  6  3   3 ...  3

It ended at 3 violations, all net812 again, now an M4 wire through the
strip at y 30.876 um. The threshold swaps took setup from -70.3 to +0.2 ps
at SS with 108 cells, FF hold +0.2 ps, with 15 pins over the slew limit
at SS left, the worst on net4477 (680 ps at _33720_/A1): a BUFx3 that the
repair's slew pass put in (load_slew4480) drives 8 loads over 285 um of
routed wire, since that pass timed the new buffer's net without wires.

Run R1b: net812's run moved off the pin edge
--------------------------------------------

``guides::shift_pin_edge_runs`` (``flow/lib/guides.tcl``) takes each M5
run of a rerouted net that stands in the gcell column holding a macro's
pin edge and ends beside the macro, with its M4-M5 via guides, to the
next column out, and joins it at each end with an M4 guide over both
columns. The repair stage calls it for the nets that it reroutes. Run R1b
(``/var/cache/wcb-build-s13c``, 6 threads, 5f80363) is the repair stage
once more on R1's repaired database, whose only violations were net812's.
Its slew pass changed nothing, so it rerouted net812 alone, whose run
moved from x 67.83 to 68.40 um to x 68.40 to 68.97 um::

    pass      0   1   2  3  4  5  6  7  8  9
    reroute  46  34  36  8  8  2  2  2  2  0

The slice's detailed route so ended with no violation, the first on the
committed flow's stages. Setup +0.2 ps at SS and hold +0.4 ps at FF at the
finish stage. Applied in the prep stage to every net, the same move takes
66 nets' runs (every net that comes down to a macro pin along a pin edge
column); a full route with it has not run, so prep does not use it yet.

Run R1c: slew drivers sized on the extracted wires
--------------------------------------------------

R1b left 15 pins over the slew limit at SS (8 at TT, 6 at FF), on three
nets. The repair stage's ``repair_design`` sees them on the extracted
wires (it reported 3 slew violations on R1b's database) but changes none,
since it buffers only along global routes. The stage now first sizes each
such driver up on the extracted wires (``size_slew_drivers_on_extracted``
in ``flow/lib/platform.tcl``): the next larger cell of its family and
threshold, by area, until its net's pins pass or the family ends. The new
footprint takes the cell's nets off their wires, so the reroute that
follows takes them. Run R1c (``/var/cache/wcb-build-s13f``, 6 threads,
396402c) is the stage once more on R1b's database::

    slew sizing: load_slew4480 BUFx3_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
    slew sizing: load_slew4479 BUFx3_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
    slew sizing: _36074_ BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL

    pass      0    1   2   3   4  5  6  7  8  9  10  11
    reroute 519  127  52  22  22  2  2  1  1  1   1   0

The route again ended with no violation, setup rose to +29.4 ps at SS
(two of the sized buffers were on R1b's worst path) with FF hold +0.3 ps,
and 4 pins stay over the slew limit, all on net4477 (492.2 ps at
_33720_/A1 at SS, 495.5 ps at FF): the BUFx24 is the family's largest,
and the net's eight loads lie 20 um north and south of the driver on 285
um of routed wire, so its far ends are held back by the wire. Splitting
that net, north and south, is left for the next run.

The top on R1's slice views
---------------------------

The top of record 31's rebuild (``/var/cache/wcb-build-s12t``, its route
on B's first repair views, no violation after 8 passes) was taken through
its repair stage again on R1's repaired slice views (run T1,
``/var/cache/wcb-build-s13t``, 8 threads, 8d774c6); R1's abstract equals
that of B's first repair views line for line, so the route stands. The
stage rerouted 382 nets with no violation left and read, on the extracted
wires::

    routed    slow: setup WNS -98.1 TNS -1194.7, hold WNS 13.6 (ps)
    routed    fast: hold WNS -23.7 TNS -308.6 (ps)
    repaired  slow: setup WNS -16.5, hold WNS 21.4 (ps)
    repaired  fast: hold WNS -2.8 TNS -4.4 (ps)
    swapped   slow: setup WNS +1.8; fast: hold WNS -2.7 TNS -4.3 (ps)

The threshold swaps so far go only the faster way. The swap session now
also takes the cells on each path short of hold one threshold slower
(SLVT to LVT to RVT), endpoint by endpoint, each taken back if its setup
slack falls under 0 (``hold_swaps_on_extracted``, e8848a4). Run on T1's
repaired database it swapped 2 cells: FF hold +0.6 ps, SS setup +1.8 ps
unchanged. The finish stage on it read setup +1.8 ps at SS and hold +0.6
ps at FF, with 15 pins over the slew limit at SS and 7 at FF.
The top's slew on nets that cross a slice
-----------------------------------------

The top's repair stage on B's first repair views (``/var/cache/wcb-build-s12t``,
record 31) ended at setup +0.6 ps at SS and FF hold -2.6 ps after the
threshold swaps, with 16 pins over the slew limit at SS on its extracted
wires. Each is the far end of a net that crosses slice S3 from the channel
at x 284 to 289 um to the centre at x 379 um, driven by a wire repeater in
one channel and loading one in the other::

    Pin          Driver                     Slew      Wire cap   Wire R
    wire4011/A   wire4012, BUFx16f (SL)     409.3 ps  45.2 fF    5.7 kOhm
    wire3624/A   wire7645, BUFx2 (SL)       492.6 ps  41.0 fF    7.3 kOhm
    wire1509/A   load_slew7597, BUFx2 (SL)  391.1 ps  40.5 fF    5.5 kOhm

A BUFx16f that still gives 409 ps is held back by the wire itself. Over a
slice only M6 and M7 are free, and a straight 94 um run on M6 would have a
few hundred ohms, but the global route of the top's grt stage took these
nets round: net4006 (wire4012 to wire4011, pins at y 70.5 and 66.4 um)
goes down the S2 to S3 channel on M3 to y 1.1 um, runs along the south
margin on M2 and M4, and climbs the centre channel on M7. The routed wire
follows those guides. Read from the same database, 62 nets have guides
that reach more than 40 um beyond their pins' bounding box, nearly all
of them side-bus bits and their repeaters across S3 (st_data of the west
slot, the west join's joined bits), and 121 more than 20 um. M6 over S3
still has 3 to 4 free tracks per gcell row in the saved usage of that
global route, so the detours were taken while the negotiation still had
overflow there, and stayed when it cleared.

Two trials of straightening them (``/var/cache/wcb-build-s13x``) ran a
fresh global route of the top's grt stage database in a session of its
own, then marked the 78 detoured nets for the incremental global route,
first by reconnecting a pin, then by moving and returning a cell: the
usage stayed exactly as it was (1,309,358 both times), so neither mark
made the router take the nets again. The fresh route also kept 128 units
of overflow after 50 rounds where the stage's own second route had none,
so that session does not reproduce the stage.

Run T2 (``/var/cache/wcb-build-s13u``, 7 threads, 7ea8a17) was the same
repair stage with those nets taken again: their pins were taken off while
the incremental global route started (the way the ECO's route marks its
nets, below) and their wires off before the detailed reroute, 121 nets
beside the repairs' 94. The reroute stalled::

    pass     0     1     2     3    4    5    6    7    8
    T2    4262  1376  1318  1001  998  995  994  993  991

It was stopped at pass 8, its database not written, and the change was
taken out again (34847e4); whether the global route laid the 121 nets
straight was not read. The top's slew stays open with this cause.

The ECO's route on the repair stage's method
--------------------------------------------

The ECO stage's route (``eco/route.tcl``) held every routed net as special
wiring and left 5,321 violations on c8a6f9b's slice (record 19). It now
routes the ECO's nets the way the repair stage reroutes its own: the
incremental global route with the global route stage's settings, the
guides' detours, the edge strip blockages where the base lacks them, and
the detailed route to pass 20 with the DRT-1231 retry, after which it
writes 6_final and times it on its own extraction. The edit stage
(``eco/slice.tcl``) no longer runs a global route of its own, which took
the wires off 13 nets that the edit left alone, and it now stops if any
net but the edited ones has no wires (seen to fail on the old script). In
a new session the incremental global route reads the saved guides only if
every net with pins has some, and it reroutes only nets whose pins change
in that session, so the ECO nets' pins are taken off while it starts and
put back after.

Run E1 (``/var/cache/wcb-build-s13e``, 4 threads, 273a4fd) applied the
ECO to run B2's final slice as a stand-in base, since no signed-off base
exists yet. The edit added 4 cells and moved 32 pins, and the route took
46 nets::

    pass      0    1    2   3   4   5   6   7   8   9  10  11  12  13 ... 20
    E1     1697  259  183  53  44  44  17  17  15  15  15   8   8   7 ...  7

None of the 7 left is on an ECO net: 3 are net812's at the valid macro's
pin edge (B2's own), 2 net3456's against data_macro[3], one net3432's
against a strip blockage that the stage added, and one between _22510_
and in_clk. Setup fell from +28.0 to -91.2 ps at SS (hold unchanged),
since the new cells stand in the ECO room: eco_copy_2 at (34.2, 48.9) um is
about 90 um from its driver u_lines.pending_q[24] and 60 um from its load,
and those two stages take 255.3 and 132.5 ps on the worst path to
match_entry[1]. Sign-off's layout and decks groups on it read routing and
lvs open on those faults (lvs: VDD short to net812), every other item
passing. Where the edit places the new cells is left for the run on the
signed-off base.

Sign-off of R1c
---------------

``signoff run signoff/wcb_slice.toml -j 3`` (signoff 1.6d, 21 min, from
the worktree of 396402c, which has no copy of the locked limits beside it,
so lock was not applicable there; CI runs lock) on R1c's final database:

===========  =======  ==================================================
Check        Verdict  Figure
===========  =======  ==================================================
routing      FAIL     every item passes, 0 violations, 0 opens; failed
                      only on its pending row, now removed
lvs          PASS     0 shorts, 0 of 30,914 nets open
drc          PASS     0 wires or cells missing from the GDS, deck run
slack        PASS     setup +29.4 ps (SS), hold +0.28 ps (FF), both modes
clocks       PASS     port skew 35.8 ps (SS), clock slew 33.4 ps (TT)
ir           PASS     VDD 0.421%, VSS 0.375%
power        PASS     44.69 mW (TT, workload)
electrical   OPEN     4 slew pins at each corner, all on net4477
record       FAIL     setup, hold, wire length and cell area outside 2%
                      of the row of cbb8cc7 (now a pending row)
===========  =======  ==================================================

The other 17 checks run passed (bench, coverage, mutants, gatesim, equiv,
rtl, corners, parasitics, macros, sdc, constrained, exceptions, crossings,
placement, grid, size, structure, design, goals); frozen, antenna,
rebuilt, levels and faults were not applicable. Verdict SIGNOFF FAIL, on
routing's and record's rows. With the pending rows as now committed, a
run of routing, electrical and record alone on the same database (104e9b6,
4 min) read routing PASS and electrical and record OPEN. R1b's whole run (before the sizing) read the same
but for electrical, 15 pins at SS.

Not run
-------

The committed slice stages have not been run once from the global route
through prep, route and one repair stage: R1c is the repair stage three
times (R1, R1b, R1c). The prep stage does not yet move the pin edge runs.
The top has not been rebuilt from its floorplan on the new slice, nor
signed off; its T1 figures are the repair and finish stages' own. No
``make signoff`` ran.
