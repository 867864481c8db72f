Repaired slice: mend rounds in sessions of their own
====================================================

Run S3 (records 36 and 37) left 13 detailed route faults after its resume
stage. This record changes how the resume stage mends the faults that its
first round leaves (1f232e0, 5c90849), and signs the slice off.

The 13 faults of S3
-------------------

Six were ``_03224_`` on M4 against the valid macro's east edge
(u_valid.u_macro, x 67.9 um, y 42.0 to 43.5 um); it had begun to short
only after the stage's first round, and the maze guides around the macros
were given only before that round. The other seven were M2 shorts between
signal nets and M3 spacing faults to VSS, all within 0.6 um of the VSS
via stacks from the M2 rails to the M5 straps at x 28.416 and 33.816 um,
y 81.3 to 84.5 um, in the match logic. The rails carry one single-cut
stack at every strap they cross, 0.54 um apart along each strap, each
with M3 and M4 pads that take a track of their own beside the pins under
the strap. The resume stage's first round had left five faults there; its
cell moves of two and then four sites put the moved cells by the next
stack, and the count there rose to seven.

The mend
--------

A round after the first now moves no cell (1f232e0):

- a net whose fault lies against a macro gets guides around the macros
  (``guides::maze``) in every round, not only before the first;
- where a fault lies within 0.6 um of a supply via stack from M2 to M5,
  that stack (its V2, V3 and V4 cuts and M4 pad) is taken off, once,
  however many faults lie by it; the rail keeps the stacks at the straps
  5.4 um to either side and its M1 to M2 cuts;
- every fault's signal nets lose their wires and are routed again from
  their guides.

Trial B ran one such round on S3's resumed database (13 faults, 4
threads, in a session of its own, ``/var/cache/s17/B``). It took off four
VSS stacks, at (28.416, 81.810), (28.416, 83.430), (33.816, 81.810) and
(28.416, 83.970) um, gave ``_03224_`` guides of 101.5 um around the
macros, and ended at 0 violations::

    pass   0   1   2   3   4  5  6  7
    B    306  91  56  24  24  1  1  0

A whole sign-off run on B's finish (``signoff run
signoff/wcb_slice.toml -j 5``, 15 min, in a worktree without the locked
limits beside it) passed routing (0 violations, 0 shorts, 0 opens) and lvs
(0 shorts, 0 opens), failing both only on their pending rows, with IR drop
as before (0.42% VDD, 0.50% VSS at the valid macro's clock buffer).

Sessions of their own
---------------------

The stage itself was then run again from the repair stage's database at 8
threads (A, ``/var/cache/wcb-build-s17m``). Its first round repeated the
old counts exactly and ended at the same 7::

    pass     0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    round 1  107  92  92  47  44  44  14  14  10  10   9   8   8   7   7   7   7

Its second round, in the same session, took off the same four stacks and
rerouted the same nets, but reported the first round's faults again at the
same places (9, two of them twice), among them an M3 short to a VSS via
at (33.815, 81.810) um whose stack it had just taken off. The detailed
router kept its own copy of the design from the first round and did not
see the edits; trial B, whose database was read afresh, did. A was
stopped in its third round. Each round now runs in an OpenROAD session of
its own that reads the database of the round before (``mend::session``,
5c90849), and the stage reads the last round's database to check antennas
and save.

Trial C ran that second round in a session of its own (4 threads,
``/var/cache/s17/C``) on A's saved first-round database, with the faults
that A's second round had reported (the 7, two repeated). It took off the
same four stacks and ended at 0::

    pass      0   1   2   3   4  5
    round 2  281  82  63  31  31  0

C ran in the working tree that was then committed as 5c90849. Its database is
the slice that this record signs off (S4 below); the stage as committed
was run again from the repair stage's database to repeat it in the
stage's own script ("The stage's own run" below).

Sign-off of S4
--------------

S4 is S3 with C's second round: finish, GDS and views by the committed
flow at 5c90849 in ``/var/cache/wcb-build-s17``. The finish stage read
setup +13.5 ps at SS and hold +10.7 ps at FF, as S3's.

``signoff run signoff/wcb_slice.toml --record -j 4`` (signoff 1.6d, 17
min, in the checkout at 5c90849 with the slice's routing, lvs and record
pending rows taken out) read SIGNOFF PASS: 28 checks passed, frozen,
antenna, rebuilt, levels and faults not applicable, and record wrote its
19 figures to ``runs/signoff.csv`` in place of those of cbb8cc7.

===========  =======  ==================================================
Check        Verdict  Figure
===========  =======  ==================================================
routing      PASS     0 violations, 0 shorts, 0 of 29,775 signal nets
                      open, nothing above M5
lvs          PASS     0 shorts, 0 of 29,777 nets open, every port labelled
slack        PASS     setup +13.5 ps (SS, u_ctrl.short_q[2] to
                      u_ctrl.holdoff_q[0]), hold +8.0 ps (FF); 36 items
electrical   PASS     worst slew _42949_/B1 318.9 ps at SS (at most 320)
clocks       PASS     port skew 43.8 ps at SS (at most 53.3), 0 of 778
                      port registers over
ir           PASS     VDD 0.421% at data_macro[3], VSS 0.501% at the
                      valid macro's clock buffer
power        PASS     44.77 mW (TT, workload)
drc          PASS     258 rules on 36 of the 99 windows, 0 judged markers
mutants      PASS     29 of 30 and 17 of 20 caught
===========  =======  ==================================================

The other checks (lock, placement, size, structure, grid, design, equiv,
crossings, parasitics, corners, macros, constrained, exceptions, sdc,
bench, coverage, rtl, gatesim, goals) passed. Cell area 3,871.4 um2, wire
370,950 um, 25,327 cells synthesized.

The stage's own run
-------------------

``make resume-wcb_slice THREADS=8`` at 5c90849 (A2, in
``/var/cache/wcb-build-s17m``, from the repair stage's database) ran the
first round in a session (53 min beside other runs) to the same 7, then
the second round in another (16 min), which took off the same four
stacks and repeated C's counts::

    pass      0   1   2   3   4  5
    round 2  281  82  63  31  31  0

The DEF written from A2's ``5_3_resume.odb`` equals the one written from
C's database line for line (42.4 MB, dates aside), so S4 is what the
committed flow gives at 8 threads, though C ran at 4.

What was not run
----------------

The removed stacks were judged only by sign-off's IR drop (unchanged at
0.50% VSS, whose worst point lies at the valid macro, far from x 28 um)
and by its grid check; no drop map around x 28.4 um, y 81 to 84 um was
drawn. The top and the ECO revision on S4 are recorded apart.
