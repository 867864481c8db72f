Top and ECO revision on the signed-off slice
============================================

This record takes the top of the repaired RTL (run T4) and the ECO
revision's slice (run E4) from the slice signed off in record 38 (S4).

Top: global route stage
-----------------------

A top on S3's views, built from synthesis to its clock tree stage last
session, ran its global route stage again this session (``make
finish-wcb THREADS=6``, a copy of S3's build folder). It spent 108
minutes in the stage's reroute of its detoured nets and was stopped once
S4 existed. The same stage on S4's views (``/var/cache/wcb-build-s17``)
spent 45 minutes there before it too was stopped. In both, the route
before the reroute ended with no overflow, and the stage then reran the
nets that its first routes had left detoured, with overflow held to none
(``detours::reroute ... 0``). A stack taken from the stalled session::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    grt::GlobalRouter::endIncremental

The stage's congestion report held gcells over by one to three tracks by
the vst pins on the north edge (x 374 to 378 um, y 107 to 113 um), where
the incremental route kept adding the nets that cross them and routing
them again. Allowed to leave overflow (ca21d4c), the reroute took 9
minutes (run T4, ``/var/cache/wcb-build-s17t``, 6 threads)::

    global route slow: setup WNS -31.9 TNS -207.6, hold WNS 13.6 TNS 0.0 (ps)
    global route: 186 detoured nets routed again, their guides 18975 to 15170 um, 118 still detoured
    after repair slow: setup WNS -36.8 TNS -63.7, hold WNS 4.5 TNS 0.0 (ps)
    after repair fast: setup WNS 239.9 TNS 0.0, hold WNS -4.5 TNS -4.5 (ps)

and left 17 gcells over by 1 to 3 tracks, 16 of them by the vst pins and
one at (377.6, 4.3) um. The top's repair stage, whose incremental routes
inherit that overflow, allows it too (2eed9a1).

Synthesis gave 26,199 cells. The clock tree stage read setup -5.0 ps at SS
and hold +5.2 ps at FF, utilization outside the slices 36.5%.

Top: route
----------

The detailed route took 43 minutes at 6 threads and ended with none::

    pass     0     1     2    3   4   5   6  7
    T4   12775  1584  1215  117  67  36  36  0

Extracted, it read::

    routed slow: setup WNS -25.2 TNS -39.2, hold WNS -1.0 TNS -1.0 (ps)
    routed fast: setup WNS 252.6 TNS 0.0, hold WNS -7.9 TNS -7.9 (ps)

The repair stage (2eed9a1, its incremental routes allowing overflow)
sized and buffered 101 nets, gave 10 detoured ones box guides (1,739 to
879 um), and its reroute of them, 42 minutes at 6 threads, reached 0 at
pass 13, where T3's had stalled at 433::

    pass     0    1    2   3   4   5   6   7  8  9 10 11 12 13
    T4    1068  314  325  57  56  56  40  40  7  7  7  2  2  0

with::

    repaired slow: setup WNS -1.2 TNS -1.2, hold WNS 11.5 TNS 0.0 (ps)
    repaired fast: setup WNS 252.1 TNS 0.0, hold WNS 5.2 TNS 0.0 (ps)
    swapped slow: setup WNS 1.3 TNS 0.0, hold WNS 11.5 TNS 0.0 (ps)

One threshold swap took setup to +1.3 ps at SS. The resume stage found no
violation to mend and kept the repair stage's database. The finish stage
read setup +1.3 ps at SS and hold +5.2 ps at FF.

The grt stage's stamp was written by hand once: the stage ran with a
comment in ``flow/wcb/grt.tcl`` that was reworded before commit ca21d4c,
and the stamp was set to the hash of the committed file with its date
kept, so that make does not rerun the top for a comment.

The routed top of T4, from its finish stage's image:

.. image:: wcb_routed_t4.png

Sign-off of T4
--------------

``signoff run signoff/wcb.toml --only`` every check but drc (signoff 1.6d,
14 min, 6 jobs, in the checkout at a4a2435 with T4's build folder copied
beside S4's) read SIGNOFF FAIL: 24 checks passed, slack failed, lvs and
record open, drc not run, frozen, antenna, rebuilt and faults not
applicable. Electrical and levels passed every item and failed only on
their pending rows, which are now taken out.

===========  =======  ==================================================
Check        Verdict  Figure
===========  =======  ==================================================
slack        FAIL     setup -4.7 ps at SS, vst_addr[20] to
                      u_router.vst_ready_q, 1 of 15,036 endpoints (the
                      finish stage read +1.3 ps); hold +5.2 ps; the other
                      41 items pass
lvs          OPEN     one short, VDD to VSS to dr_data[111] to
                      dr_data[1346], in the top's own wiring; 6 items pass
electrical   PASS     every slew and load item at each corner and mode
routing      PASS     0 violations, 0 shorts, 0 opens
clocks       PASS     port skew 17.1 ps at SS (at most 53.3)
ir           PASS     VDD 0.689% at hold4642 (368.2, 111.2) um, VSS
                      0.327%
power        PASS     372.8 mW (TT, workload)
mutants      PASS     29 of 30 and 17 of 20 caught
levels       PASS     the slice's report (record 38) reads PASS
===========  =======  ==================================================

The lvs run is the first on the top's GDS that finished: every earlier
one was killed for memory beside a detailed route (record 18). The two
signal nets are the top's nets on slice 0's pin dr_data[111] at (94.4,
19.6) um and slice 5's pin dr_data[66], 450 um apart, so the one
component joins at least two places, and sign-off traces the slices only
to their pins. Where the top's wiring meets the supplies was not found
this session.

ECO revision's slice
--------------------

``make eco-slice THREADS=4`` at f3aa6fd on S4 (``/var/cache/wcb-build-s17``):
the patch search found the edit with loads tied to 0 (0 new cells, 32
pins moved, equivalent to the patched netlist), and the ECO stage left 45
nets without wires. Its detailed route (58 minutes) ended at 1::

    pass   0    1    2   3   4   5   6  7  8  9 10 11 12 13 ... 20
    E4  1126  252  182  91  63  55  55  7  7  3  3  2  2  1 ...  1

an M3 spacing fault between ``net2082`` and the write gate's clock root
``clknet_0_u_write_gate.gated_clk`` at (44.63, 40.3) um, 0.13 um west of
data_macro[3]'s north-west corner. ``net2082`` joins the repeater
``wire2085`` at (45.3, 41.6) um to the shift hold buffer
``shift_hold_753254`` at (15.9, 10.1) um. The first mend round (a
session of its own, f3aa6fd) routed both nets anew from their guides and
ended at the same fault (85, 50, 35, 6, 6, then 1 from pass 5 to 16); the
second was stopped.

Trial E (``/var/cache/s17/E``, 4 threads) gave ``net2082`` guides around
the macros (``guides::maze``, 74.7 to 147.1 um) on the first mend round's
database and routed it, and ended at 0::

    pass  0   1   2   3  4  5  6
    E    80  60  61  11  2  2  0

The ECO route now does that before its mend rounds for the signal nets of
a fault within 1 um of a macro (a4a2435). The stage as committed was not
run again this session: its first detailed route alone takes about an
hour at 4 threads.

E's database was taken through the route's end by hand
(``ECO_ROUTED_DB`` on ``eco/route.tcl``, then the GDS and views commands of
the Makefile, in ``/var/cache/s17/Ebuild``), and read::

    eco slow: setup WNS 13.0 TNS 0.0, hold WNS 35.6 TNS 0.0 (ps)
    eco fast: setup WNS 225.0 TNS 0.0, hold WNS 10.7 TNS 0.0 (ps)

``signoff run signoff/wcb_slice_eco.toml -j 4`` on it (16 min, in a
worktree without the locked limits beside it, with the ECO's pending rows
of record 35 still in) read SIGNOFF FAIL. Slack (+13.0 ps setup at SS,
+7.9 ps hold), bench, coverage, mutants, equivalence, sdc, constrained,
exceptions and rtl passed; routing (0 violations), lvs, drc, ir, power,
clocks, gatesim, grid, placement, structure, macros, corners, parasitics
and crossings passed their items and failed only on their pending rows.
Electrical is open: 17 pins over the slew limit at SS, worst
``_25068_/A1`` and ``A2`` at 484.5 ps against 320, on ``_00407_``, which
``u_lines.pending_q[31]`` drives from an SDFHx1's QN. The edit moves
``_25068_/A1`` from ``net1590`` onto ``_00407_`` (one of its 32 pin
moves), and no repair follows the edit, so the weak scan flop now drives
the added load. Levels failed (no top of the ECO revision) and record is
open (no row for the ECO slice).

Trial E's ECO slice, from the route end's image:

.. image:: wcb_slice_eco_routed_e.png

ECO revision's top on trial E
-----------------------------

``eco/top.tcl`` on T4's final database with E's ECO slice abstract (by
hand, in ``/var/cache/s17/Ebuild``) found the ECO slice's outline and
its 918 pin shapes equal to the top's master, and the top's GDS was
streamed with E's slice GDS. ``signoff run signoff/wcb_eco.toml --only``
every check but drc (15 min, 6 jobs) read SIGNOFF FAIL: bench, coverage,
mutants, sdc, constrained, exceptions, rtl, size, design and goals
passed; gatesim, equiv, routing, electrical, clocks, ir, power and the
other layout checks passed their items and failed only on their pending
rows; slack (-4.7 ps, the base top's path) and lvs (the base top's short)
are open; levels is open since E's slice sign-off reads FAIL; frozen
stopped as before on "frozen.start is the final layout itself", so its
tool row stays.

What was not run
----------------

The ECO stage of a4a2435 end to end; a repair of the ECO's slew misses;
the ECO revision's top by ``make eco-top`` on an ECO slice of the committed
flow; drc at the top, left out until the rest of its checks
pass.
