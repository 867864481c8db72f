Top side buses over the slices
==============================

The top's clock tree and a first global route were run in a scratch build
from the committed scripts, with slice views written from the slice's clock
tree stage (the routed slice did not exist yet). The global route used five
rounds of overflow repair and went on with the congestion left, to show where
it is; these figures are therefore from a probe, not from a stage of the
flow.

Cause
-----

Before the change, global routing put M6 far over its capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              412929        ...            81.27%
    M6              849776       1032559          114.47%            32 /  1 / 402538

Over a slice only M6 runs east to west, because the slices' views block M1
to M5. Counting the nets whose pins lie on both sides of a north-south line
across each slice gave 1,246 over S3 and 1,608 over S4, against the plan's
940. Synthesis had merged each side's four 337-bit drain buses into one OR
tree near the centre, so the bus of every slice crossed each slice between
it and the centre. The plan joins them in the channels instead.

Fix
---

Each side's drain buses are joined in a chain from the far end, in OR2 cells
behind the wrapper ``wcb_drain_join``, so that synthesis keeps the joins
apart (with plain RTL and keep attributes it still built one OR3 from the
three far buses). Placement moves each join's cells into the channel by the
pins of its nearer slice: S0 and S1 join in S1's channel, that and S2 in
S2's, and the last join of each side is centre logic. Global routing keeps a
tenth of M6 and M7, not the kit's quarter. Commits 4b97636 and a3336e6.

================  ==========  ==========
Nets crossing     before      after
================  ==========  ==========
S1 (x = 145 um)   893         894
S2 (x = 240 um)   1,238       903
S3 (x = 335 um)   1,244       908
S4 (x = 520 um)   1,557       825
S5 (x = 615 um)   1,168       806
S6 (x = 710 um)   778         778
================  ==========  ==========

================================  =====================  =====================
Figure                            before                 after
================================  =====================  =====================
top cells (synthesis)             24,617                 26,427 (2,022 joins)
placed WNS (SS)                   +10.1 ps               +2.1 ps
clock tree WNS / hold (SS / FF)   -31.8 / -5.2 ps        -1.7 / +6.8 ps
global route M6 usage             114.5%                 77.3%
global route overflow, total      602,856                180,806
global route overflow, M6         402,538                168,338
================================  =====================  =====================

What is left
------------

The overflow that is left lies on M6 over every slice, spread evenly in
height and along the strip. Global routing counts 3 free tracks in a
0.57 um gcell there, where M6's 64 nm pitch gives 8.9, and its resources for
M6 over the whole die (1,242,711) are about half of the tracks times the
gcell columns. No obstruction on M6 was found in the slice's view or in the
top's grid over the slices (only the VDD and VSS straps, 0.288 um every
10.8 um), and with those straps taken out the count rose by a tenth only
(1,367,653). The cause of the lower count is not known, so the top was not
routed in detail, and its side buses' fit on M6 (about 900 nets over a
108 um slice, 53% of M6's tracks) is unproven.

Clock tree on the routed slice's views
--------------------------------------

With the views written from the routed slice (``make cts-wcb`` at commit
64178ef), the slice's clock pin carries 293 ps of insertion delay at SS,
against 233 ps in the clock tree stage's views. The tree builder put 20
delay buffers (``delaybuf_64`` to ``delaybuf_83``) ahead of the register
tree to balance the registers against the slices, and the stage ended at::

    clock tree slow: setup WNS -78.2 TNS -1419.6, hold WNS 12.8 TNS 0.0 (ps)
    clock tree fast: setup WNS 114.3 TNS 0.0, hold WNS 7.6 TNS 0.0 (ps)

against -1.7 ps with the earlier views. The placed top before it read
+1.5 ps at 33.4% outside the slices, on a die of 830.30 x 112.86 um
(7.36 to 1, a 73.4 um centre). Utilization outside the slices is 37.2%
after the tree. The paths were not read further in this run.
