Repaired slice: route, repair and resume of S3
==============================================

Run S3 (record 36) is the committed slice flow from synthesis on the
repaired RTL, in ``/var/cache/wcb-build-s15b`` at 8 threads. This record
takes it from its route stage's resume round to its finish stage, with two
changes to the repair and resume stages that its faults led to. The
synthesized netlist at a835882 (an RTL comment) is byte for byte the one
of ed485fd, so the stages before the route were kept.

Route stage
-----------

The resume round, stopped at its pass 10 when the last session ended, was
run again from the database that its retry had saved, in the stage's own
script. It gave the same counts as before to pass 10 and ended at 7::

    pass      0    1    2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    resume  202  201  201  90  86  70  64  52  52  13  13  11  11   9   8   8   7

Four of the 7 are one net, ``_02592_``, on M4 across the valid macro at y
30.1 um (a short to the macro and to its VSS pin). It joins
``write_mask[26]``'s output east of the macro to a scan input beside it
and ``_27971_/A`` at (56.1, 44.0) um, north-west of it. Its global guide
crosses the macro on M2 at y 31 um, and the route preparation stage left
it::

    guides: crossing left: _02592_ M2: another guide of the net (M2) in the stretch over the macro

The other three are an M2 short in the match logic and two M3 spacing
faults to VSS via stacks under the M5 straps (``net1406`` at x 44.625 um,
``_16633_`` at x 28.425 um).

Repair stage without the route's faulty nets
--------------------------------------------

The repair stage took the wires off the nets of the route's violations as
well as the repaired ones, so that the reroute routed them from their
guides. A trial (Q, ``/var/cache/wcb-build-s16q``, 4 threads) ran the
repair stage on the route's first round (116 violations) with the resume
round left out. It took 95 nets off for the violations and 30 for the
repairs, and its reroute did not converge::

    pass   0     1      2      3      4     5
    Q    10909  5911  16481  11494  11046  9990

S2's reroute of 25 nets began at 2,137 (record 34). Q was stopped. The
nets of the route's violations now keep their wires, and the resume stage
after the reroute deals with them (c6ce9d3). On S3 the repair stage then
sized 10 drivers of the 9 detoured nets with slew misses, rerouted 28 nets,
gave 11 of them straight guides, and its reroute ended at 41::

    pass   0     1     2     3     4     5     6     7    8    9   10   11   12   13   14   15   16   17  18  19  20
    S3   4462  2550  2594  1849  1588  1377  1185  1013  885  809  613  413  287  232  191  145  104  110  93  44  41

with::

    routed slow: setup WNS 13.8 TNS 0.0, hold WNS 35.6 TNS 0.0 (ps)
    routed fast: setup WNS 222.9 TNS 0.0, hold WNS 10.5 TNS 0.0 (ps)
    swapped slow: setup WNS 13.5 TNS 0.0, hold WNS 35.6 TNS 0.0 (ps)
    swapped fast: setup WNS 222.9 TNS 0.0, hold WNS 10.7 TNS 0.0 (ps)

The setup at global route (-8.5 ps) was an estimate. On extracted wires
the in_tag to ``u_lines`` paths meet it, and no threshold swap was needed.

Nets that short against a macro
-------------------------------

A net whose guide crosses a macro where the route preparation stage finds
no detour now gets new guides in the resume stage (``guides::maze`` in
``flow/lib/maze.tcl``, 2d351e4 and 13e66a1). Each of its pins is joined to
the tree of the ones before by the cheapest gcell path that enters no
gcell touching a macro. Each step costs as in the macro detours, and each
bend costs four steps more, since the first version gave staircases. The
maze guides for ``_02592_`` run round the valid macro's north end at y
45.6 um. A gcell column east of the macro with room lies at x 80 um, since
the columns beside the macro's east edge are full. A fault with no movable
cell within 2 um (the reach was 1 um) now has its own nets routed anew
instead of being skipped.

Two trials of the resume stage on copies of the route stage's result
(``/var/cache/s16-maze``, ``s16-maze2``, 4 threads) came before the change
went in:

==========================  ==========  ==========================================
Start                       Violations  Result
==========================  ==========  ==========================================
route, 7 (maze guides)      7           1 after 16 passes, ``_02592_``'s four gone
the first trial's 1         1           0 after 6 passes of the round
==========================  ==========  ==========================================

The one left by the first trial was net1406's M3 spacing to the VSS via
stack at (44.63, 64.51) um, 1.4 um from its nearest pin. A new session's
round took it to 0.

Resume stage on S3
------------------

On the repair stage's 41 the resume stage gave ``_02592_`` maze guides
(81.5 um) and ran its round, then moved the cells at the faults left by two
and then four sites::

    round     0    1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    resume  107   92  92  47  44  44  14  14  10  10   9   8   8   7   7   7   7
    2 sites 473  143  63  57  57  16  15  15  14  14  14  13  12   9   9   9   9
    4 sites 492  115  40  40  15  15  14  14  14  14  14  14  13

The moves did not help. The 13 left are six M4 faults of ``_03224_``
against the valid macro's east edge strip at y 42.0 to 43.5 um, which
only the later rounds showed, and seven shorts and M3 spacing faults at x
27.9 to 28.6 um and 33.8 um, y 81.6 to 84.0 um, beside the VSS via
stacks under the M5 straps, where the four moved cells stand::

    violation type: Metal Spacing
        srcs: net:_03224_ inst:u_valid.u_macro
        bbox = (67.8760, 43.4400) - (67.9090, 43.4640) on Layer M4
    violation type: Metal Spacing
        srcs: net:_16308_ net:VSS
        bbox = (28.4250, 83.4460) - (28.4400, 83.4470) on Layer M3

The maze guides are given only before the first round, so ``_03224_``,
which shorted against the macro only after it, was routed anew from its
old guides. The cell moves raised the faults at the strap column from 3
to 7.

The finish stage read::

    final slow: setup WNS 13.5 TNS 0.0, hold WNS 35.6 TNS 0.0 (ps)
    final fast: setup WNS 222.9 TNS 0.0, hold WNS 10.7 TNS 0.0 (ps)
    Design area 5104 um^2 53% utilization.

The routed slice of S3, from the finish stage's image:

.. image:: wcb_slice_routed_s3.png

Sign-off of S3
--------------

``signoff run signoff/wcb_slice.toml -j 6`` (signoff 1.6d, 12 min), in
the S3 worktree at 1c662df, whose flow files are those of 13e66a1 and
whose bench carries the cases of this session:

===========  =======  ==================================================
Check        Verdict  Figure
===========  =======  ==================================================
lvs          FAIL     2 shorts, ``_17443_`` to ``_17447_`` on M2 at
                      (27.918, 81.621) um and ``_22311_`` to net3012 at
                      (28.575, 83.277) um
routing      OPEN     4 of 8 items: the two M2 shorts and ``_03224_``'s
                      M4 short and spacing at (67.9, 42.1) um; the M3
                      spacing faults to the VSS via stacks that the
                      router reports are not among them
slack        PASS     setup +13.5 ps (SS), hold +8.0 ps (FF), both modes
ir           PASS     VDD 0.42%, VSS 0.50%
power        PASS     44.77 mW (TT, workload)
drc          PASS     36 of the die's 99 windows drawn; 9,161 markers in
                      10 rules that stock blocks break too, not judged
mutants      PASS     29 of 30; survivors 8, 95, 96 and 97 as judged in
                      record 36
record       OPEN     setup, hold, wire length (370,950 um) and bench
                      cycles outside the row of cbb8cc7; the random-line
                      figures are not in the row
===========  =======  ==================================================

The other checks run passed (electrical, clocks, corners, parasitics,
constrained, exceptions, sdc, equiv, gatesim, bench, coverage, rtl,
crossings, macros, placement, grid, size, structure, design, goals); lock,
frozen, antenna, rebuilt, levels and faults were not applicable (the
worktree has no copy of the locked limits beside it). Verdict SIGNOFF FAIL
on lvs, with routing and record open.

Bench cases of this session
---------------------------

Three helper branches, each run on a copy of the RTL with the mutant put
in by hand to see the new case fail, and on the real RTL to see it pass:

* s16-tb (d7c3702): the review run holds a snooped line in entry 8 with
  eight held lines below it, so that the one capacity close after a merge
  must take the open line in entry 9, and keeps a stream short while the
  lines in entries 16 and 9 close at least three cycles apart. They catch
  the capacity close pick's ``beaten`` bit of row 9 and the close of a
  snoop-pending line at expiry, the two survivors that record 36 left.
* s16-tb2 (33daeed to e049c1c): the snooped line with writes in flight is
  put in entries 1 to 12 of every slice, which catches the top's survivor
  2 (an entry compare bit of ``write_busy`` in slice 5); the timeout checks
  hold beat 0 to the interface's window, T + 12 to 2T + 11 cycles, in
  place of T to 2T + 44, and a prescaler reloaded at T/2 fails them; the
  snoops run takes stores one edge after a snoop that lost the side bus,
  at E + 1, E + 8 and E + 9; the ECO revision's window-close case is
  resized for the 14-entry margin, under which it had stopped catching
  entry 8's expiry close.

=============  =============  =============  =============
Draw           Before         s16-tb2        s16-tb3
=============  =============  =============  =============
top, base      28/30, 17/20   29/30, 17/20   29/30, 17/20
slice, base    27/30, 17/20   29/30, 17/20   --
top, ECO       25/30, 16/20   25/30, 17/20   26/30, 17/20
slice, ECO     29/30, 17/20   29/30, 17/20   29/30, 17/20
=============  =============  =============  =============

* s16-tb3 (45f22ee): the scan-mode case of the core reset run reads
  ``WATERMARK`` and ``TIMEOUT`` over APB with ``scan_mode`` high before the
  pin falls, so the APB reset path is checked in scan mode whatever the
  clock phases. The mutant of the APB reset synchronizer's pin in scan mode
  was caught before only when an ``apb_pclk`` edge fell in a window of
  about 9 ns (two of six seeds missed it); now every seed tried catches it,
  in both revisions, and the ECO revision's top reaches its 26.

The ECO revision's top survivors are three write-in-flight flag mutants,
which by analysis only move drain picks that the interface leaves free,
and the capacity counter's reset (record 36). The slice was not run again
after s16-tb3, whose change is in the top's reset case.
