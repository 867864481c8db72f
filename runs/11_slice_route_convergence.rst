Slice detailed route: pin density and global route reserves
============================================================

The slice's detailed route on M2 to M5 had not converged in record
09_slice_route_size (26,954 violations after six passes). The cause was
found in the routed database of that record, and placement and global
routing were changed. The slice was then rebuilt from floorplan to detailed
route with ``make route-wcb_slice`` on 7 threads, from a working tree that
commit 7831c65 took in with two later changes, named under Not done.

Cause
-----

The router's violations sat in the logic above the macro row, at x = 20 to
50 um and y = 50 to 90 um (21,700 of 26,071). Binned over 5 um squares of
the placed slice, they followed the signal pin density and not the cell
density. Each row of the table is a tenth of the bins; the three sparsest
tenths, over the macros and in the channels, are left out:

=================  ==============  =====================
Pins per um2       Cell area       Violations per bin
=================  ==============  =====================
10.3               53%             2
10.9               56%             6
11.6               52%             8
12.4               53%             10
13.0               47%             77
13.7               44%             208
14.5               42%             372
=================  ==============  =====================

The densest bins held the match array's comparators and the drain select.
Traced forward to the flops that they feed, 1,837 of the 4,672 cells there
belong to ``u_lines``, 1,334 to ``u_drain`` and 565 to the match stage's
entry register, and only 52 are flops. Most are small gates (NOR2, NAND2,
INV, AOI22, OAI22, AND5, XOR and XNOR). Global placement spreads cell
area, padding included, to one density, and with one site of padding these
gates carry 26 to 34 pins per um2, a flop 10. The 1,605 flops of
``u_lines`` sat in a ring around them, so every tag bit crossed into the
middle to reach its two comparators and the drain select.
In the routed DEF the region used 64% of the M2 tracks, 75% of M3, 85% of
M4 and 75% of M5, against about 30%, 75%, 45% and 50% in the clean middle
of the slice.

Global routing had hidden this. With 5% of M2 and M4 and none of M3 and M5
reserved it reported 7 overflows, and its guides over the region asked for
M2 at 65 to 76% and M3 at 80 to 93% of their tracks, more than the detailed
router could use beside that many pins. Read again with 30% of M2, 20% of
M3, 15% of M4 and 10% of M5 kept and five rounds of repair, the same
database gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              192639        133429           69.26%             3 /  0 / 551
    M3              299792        222435           74.20%             0 /  3 / 66
    M4              249021        149942           60.21%             3 /  1 / 525
    M5              242846        113088           46.57%             0 /  3 / 59
    Total           984298        618894           62.88%             6 /  7 / 1201

Global placement never reacted to routability because it ran with
``-skip_io``, which turns its timing and routability modes off without a
message: its log has no ``GPL-0100`` or ``GPL-0040`` line. Without the flag
both modes run (``[INFO GPL-0040] Routability iteration: 1``). At the
density target of 0.62 (``GPL-1004 Minimum Feasible Density 0.6100``) the
placer had no filler area left to trade and stopped with a floating-point
exception (signal 8). At targets of 0.65 and 0.70 it raised its own target
to between 0.75 and 1.0, lengthened the global route's wire by 7 to 12%
and overflowed more (1,781 to 3,292 at the reserves above, against 104 for
the committed placement read the same way before the clock tree). Counting
the pins in the wirelength alone moved the logic east and gave 2,374.

Fix
---

Placement pads every cell by three sites each side in global placement and
keeps two in legalization, at a density target of 0.82, so that a small
gate gets more room for each pin than a flop. Cells added later by the
clock tree and repair are legalized with one site, which leaves the
channels room for the hold buffers. In the placed slice the bins over 13
pins per um2 fell from 98 to 63, and the densest region went from 12.3 to
11.6 pins per um2.

Global routing keeps 30% of M2, 20% of M3, 15% of M4 and 10% of M5, and runs
five rounds of overflow repair, because each stalled set of rounds drops one
clock root's spacing rule and starts again. The hold buffers that repair at
global route adds are moved out of other macros' channels by the clock tree
stage's rule, now shared and followed through buffer chains. Setup is
recovered after the final global route by threshold voltage swaps only,
which keep every footprint and pin.

Results
-------

Detailed route violations per pass, on 8 threads before and 7 after:

=====  ==========  ==========
Pass   Before      After
=====  ==========  ==========
0      43,576      27,848
1      35,078      14,629
2      38,332      15,699
3      30,511      5,758
4      28,316      3,778
5      26,954      2,814
6      --          2,174
7      --          1,774
8      --          1,543
9      --          1,318
10     --          775
=====  ==========  ==========

The eleven passes took 83 minutes (10 to 12 minutes each for the first
four, 4.5 to 6 minutes after), with a peak of 12.4 GB. The last report
reads::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     21      0      9      0
    EOL                  0     18      0     17      0     18      0      1
    Metal Spacing       35     13      0     63      0     21      0      1
    Short                0    117     10     50      1    180      0      1
    eolKeepOut           0     66      0     54      0     76      0      3

Of the 775, about 300 lie at x = 30 to 45 um and y = 55 to 65 um, and about
130 in the macro row around ``data_macro[3]`` and its channel.

=====================================  =====================  =====================
Figure                                 Before (09)            After
=====================================  =====================  =====================
placed WNS (SS)                        +1.0 ps                -3.3 ps
clock tree setup (SS) / hold (FF)      +21.4 / +6.5 ps        +4.3 / +3.7 ps
global route overflow, flow reserves   7                      1,448
global route overflow, 30/20/15/10%    1,201                  1,448
setup (SS) after repair                +0.3 ps                -56.1 ps
setup (SS) after the swap              --                     +11.1 ps (14 cells)
hold after repair (SS / FF)            +8.6 / +12.3 ps        +13.6 / +2.3 ps
utilization at global route            52.6%                  52.5%
violations after the last pass         26,954 (pass 5)        775 (pass 10)
setup / hold, extracted (SS)           -79.7 / +5.4 ps        -161.1 / +20.6 ps
hold, extracted (FF)                   +11.0 ps               +3.7 ps
=====================================  =====================  =====================

At the same reserves the padded slice overflows a little more than the old
one (1,448 against 1,201), so the overflow figure did not predict the
detailed route here. The overflow that remains lies mostly over
the macros (1,023 of 1,448): 74 nets join cells on both sides of a macro
below its top edge, on layers that the macro blocks. They are drain buffer
bits and their output registers in neighbouring channels, scan hops between
channels and the read data of ``data_macro[3]``, whose drain buffer bits sit
east of ``u_valid``. Most of the rest (169 of 180 gcells in the logic) lies
within 0.6 um of an M5 strap, where the via stacks down to the rails narrow
M3 and M4 every 5.4 um.

Not done
--------

The route is not clean, so this database is not a signed-off one. The
detailed route ran on the global route database before the threshold
voltage swap went into the flow; the swap was checked on a copy of that
database (14 cells, +11.1 ps at SS, hold unchanged), not in a full rebuild.
The clock tree stage of this run used the channel rule without buffer
chains, which went in while the run was at global route. The extracted
setup figure (-161.1 ps at SS, worst path ``u_ctrl.short_q[2]`` to
``u_ctrl.holdoff_q[1]``) is from the unclean route without the swap; a swap
on the extracted database stopped with signal 11 in the global router's
callback and was not retried. Which of the two changes, padding or
reserves, gained how much was not separated: that needs a detailed route
of each alone. A further detailed route on the routed database, to see how
many more passes reach a clean route, stopped in its first pass::

    [ERROR DRT-1231] Pin dr_data\[175\]$_SDFF_PN0_/SE does not have access point

With that pin's scan enable net unrouted, a second try passed its first
pass (877 violations) and stopped in the next on another scan enable pin
(``match_data[255]$_DFF_P_/SE``). The committed limit of pass 20 has
therefore not been run, and whether it reaches a clean route is open. The macro crossings
above and the straps' via stacks are left for the next attempt.
