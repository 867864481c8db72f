Slice: the single-cut route's end, and repairs before the route
===============================================================

Record 28 ended with the slice's detailed route (run s10i, main's flow of
43f55ca, 15 threads, build folder ``/var/cache/wcb-build-s10i``) still
running. This record gives its end, reads the routed slice's timing and
slew on extracted wires, and takes the repairs that the routed slice
needed back into the global route stage, where they cost no reroute.

The route's end
---------------

Round 0 (passes 0 to 20) ended at 127 violations, against 240 for s10b and
200 for record 27's s8f. The resume round then went::

    pass   0    1    2    3   4   5   6   7   8   9  10  11  12  13  14  15  16
    s10i 181  181  181  105  95  94  94  55  53  53  47  47  34  29  26  26  16

Both rounds took 2 h 49 min; pass 5 of the resume round ran 15 minutes on
one worker. Of the 16 violations left, 13 lie in the macro row, 1 just
above it and 2 in the match logic. The straps' via faults of record 28 are
gone. The row's 13 are M4 shorts and spacing faults on nets that the
global route took across a macro, where M4 is blocked except for the
0.1 um pin strips at both edges:

========================================  =====================================================
Net                                       What it joins
========================================  =====================================================
net598, net534                            drain output inverters in the band under channel 3 to
                                          their output buffers on the east edge, across the
                                          valid macro at y 24.7 and 19.0 um
net1034                                   a scan enable branch to the write valid mask
                                          registers east of the row, across data_macro[3]
clknet_0_u_write_gate.gated_clk           the write gate's first clock net, from channel 2 to
                                          buffers in channel 1 and east of the row
net3247, net3264, net790                  repeaters between the east bay and the upper logic,
                                          against the valid macro's pin edge
write_data[223], read_valid[31], net138   wires ending in a macro's edge strip
========================================  =====================================================

The census of record 27 counts 35 nets whose M2 to M4 guides cross a
macro's interior on this global route; 31 of them cross the valid macro.

Routed timing and slew
----------------------

On extracted wires (``rcx_patterns.rules``) the routed slice reads::

    slow: setup WNS 24.3 TNS 0.0, hold WNS 18.7 TNS 0.0
    fast: setup WNS 232.1 TNS 0.0, hold WNS 2.1 TNS 0.0

so, unlike s10b, it needs no hold repair. Slew is over the kit's 320 ps at
SS on 73 pins of 22 nets, and no pin is over its load limit. Of the 73, 55
were over at the global route already:

=====================  ====  ==================  ==============  =============
Net                    Pins  Driver              Global route    Routed
=====================  ====  ==================  ==============  =============
_22970_                11    BUFx2 (setup buf)   up to 409 ps    up to 427 ps
write_data[226] and 6  2     INVx1               up to 425 ps    up to 418 ps
_19369_                11    BUFx2               up to 347 ps    up to 398 ps
_13038_, _13922_       4     INVx1               up to 389 ps    up to 387 ps
=====================  ====  ==================  ==============  =============

The global route stage repairs slew and load once, before its setup
repair, hold repair and legalization, and those then left these nets over
the limit. The seven write data inverters drive data_macro[3]'s write pins
from the east bay, 33 um away under the valid macro: the store registers of
the macro's upper bytes stand beside the input ports there.

A repair after the route undoes it
----------------------------------

The repair stage was first rerun on s10i's route with its hold margin at
0 ps and its slew margin at 5% (run s11a, 8 threads), so that it repaired
only actual misses. It found 35 slew violations, resized 8 cells, inserted
29 buffers and no hold buffer, and took the wires off 68 nets, against 155
on s10b. The reroute's passes then went::

    pass      0    1    2    3    4    5    6    7    8
    s11a   2566  726  566  297  241  222  190  189  189

against 16 before the stage, so the reroute was stopped. Fewer repairs
disturb the route less (6,230 on s10b's first pass) but still undo it: a
rerouted net's windows are ripped up around it, and the router does not get
back to where the route had ended. The repairs belong before the detailed
route.

Slew and hold repaired after the last legalization
--------------------------------------------------

The global route stage now repairs slew and load once more after its
hold buffers and legalization, on the second global route: then hold again
at the same margin, since faster slews shorten hold paths, and then the
legalization, the third global route and the threshold swap. Run from
s10i's clock tree database (s11b, 3 threads), the first version of this
(E1a, the repair after the swap) left setup at -70.3 ps; the version
committed (E1b, the repair before the swap, with the hold repair) ended at
+10.8 ps setup, +11.9 ps hold at SS and -2.6 ps hold at FF, with 8 pins
still over the slew limit (against 55), 55.4% utilization and 322 units of
overflow.

The valid macro raised
----------------------

The census of s10i's global route puts 31 of its 35 crossing nets on the
valid macro. All 256 drain data outputs pass under it, with the write data
of the east bay's store registers going west (353 nets in the band at
x = 63.8 um, 199 of them on M4), and the band there overflowed by 36
units. The valid macro now stands 3.84 um higher than the data macros
(foot 16.224 um, 40 M4 pitches), which leaves it about 40 more M4 tracks
below, while the logic above the four data macros keeps its height. Its
channel's blockages follow its own foot, and the bay and clock-leaf tests
take the space under or over a macro that stands higher as outside the row.
The floorplan check tests each macro's own foot; it passes on the placed,
clock tree and global route databases of s11c, the ECO room included.

Global route of each variant, from the floorplan or s10i's clock tree
database. Crossing nets are record 27's census; "over" and "below" are
the zones of record 28, with the data macros' foot.

====  ==================  =============  ====  =====  ========  ====================  ===========
Run   Change              Overflow       Over  Below  Crossing  Setup, hold SS, FF    Utilization
====  ==================  =============  ====  =====  ========  ====================  ===========
s10i  none (record 28)    155, 197       32    46     35        +11.4, +14.9, +5.3    54.9%
E1a   slew after swap     155, 197, 303  111   32     10        -70.3, +9.6, -0.7     55.3%
E1b   slew, hold, swap    155, 197, 322  155   23     19        +10.8, +11.9, -2.6    55.4%
E2a   valid raised, E1a   106, 189, 231  46    32     4         -30.9, +8.3, -17.5    54.9%
E2b   valid raised, E1b   106, 189, 195  19    38     3         +10.0, +15.3, +8.7    55.1%
====  ==================  =============  ====  =====  ========  ====================  ===========

In E2a the first hold repair stopped with RSZ-0064 after 6 buffers (hold
at FF -11.1 ps), where s10i's had placed 277; the second hold repair of
E1b's order took FF to +8.7 ps. Without the raised macro the crossings
vary from 10 to 35 between runs of the same placement; with it, 3 and 4.
E2b went on to the detailed route (7 threads), against s10i's::

    pass      0      1      2     3     4     5     6     7     8    9   10   11   12   13   14
    E2b   22364  11541  13410  3643  1447   980   609   522   417  336  203  139   77   47   37
    s10i  23861  13261  14849  5589  3464  2500  1973  1592  1102  964  515  384  275  227  183

It was stopped by mistake in its pass 15, with another run's process group,
after 1 h 8 min; a round saves its database only at its end, so the route
is lost. Up to there it ran about five times below s10i at each pass from
pass 5 on.

Scan shift hold
---------------

The slice's sign-off on s10i's route (below) found hold short in the shift
mode only, at 18 input registers at FF (timeout_q[1] worst, -8.0 ps), since
shift lets the inputs change at the clock edge and the functional mode 30
ps after it, and every repair in the flow times the functional mode. The
global route stage now puts a hold buffer in front of each register fed
from an input whose functional hold slack is under 35 ps (the 30 ps and 5 ps
in hand), where setup has 40 ps to give. With the global route's 15 ps in
place of the 5, the first trial put in 316 buffers for 184 registers and
then stopped the threshold swap with EST-0104, since it estimated the new
buffers' wires before they were routed; both are changed. Run E3 is E2b's
clock tree database through the stage so changed (build folder
``/var/cache/wcb-build-s11e``, 8 threads), and then the detailed route.

E3
--

At global route E3 put in 172 hold buffers for the shift mode's inputs.
Repaired, it overflowed 106, 189 and 228 units on its three routes, with 8
crossing nets, and read setup +10.8 ps, hold +25.1 ps at SS and +0.6 ps at
FF, with 26 pins over the slew limit, at 55.2% utilization. Its detailed
route::

    pass      0      1      2     3     4     5    6    7    8    9   10   11  12  13  14  15  16  17  18  19  20
    E3    21861  10869  12503  3485  1570  1009  751  542  408  283  140  103  63  44  39  36  27  47  45  45  45
    resume  115    108    100    47    47    13   13   12   12   12   12   12  12  10

Round 0 ended at 45 (passes 17 to 20 have larger windows and rose from 27),
and the resume round stopped once on a pin without access
(``u_lines.tag_q[633]/SE``, DRT-1231), took net966 off and ended at 10
violations, the fewest of any slice route, after 1 h 27 min for both
rounds. Eight of the ten are M4 shorts of the three nets whose guides
cross the valid macro (net510 and net593, drain output inverters in the
band to their output buffers, and _18464_, from gates above channel 3 to
gates in the east bay), against the macro and its supply pins; the other two are spacing
faults at the back edge of data_macro[3] (net3456) and at the valid
macro's pin edge (net822). The crossing census named each of the three
nets before the route.

Extracted, the routed slice reads setup +7.9 ps, hold +23.6 ps at SS and
+0.5 ps at FF, with 31 pins on 12 nets over the slew limit at SS, most of
them on nets that were over at the global route's end too: INVx1 and BUFx2
drivers over 30 to 40 um that repair_design leaves as they are there.

The repair stage (0 ps hold and 5% slew margins) was run on a copy of
E3's route (``/var/cache/wcb-build-s11h``, 8 threads). It found 14 slew
violations, inserted 11 buffers and no hold buffer, and took the wires off
26 nets. Its reroute went::

    pass      0    1    2    3    4    5    6    7   8   9  10  11  12  13  14  15  16  17  18  19  20
    s11h   1279  500  431  204  159  121  118  100  62  52  35  35   9   9   8   8   8  26  26  13  13

so 26 nets cost the route 3 violations (13 against 10), far less than on
s10i. But extracted, setup fell to -84.4 ps at SS (TNS -10,012.1 ps, 100
endpoints): one of the new buffers, load_slew4480 (BUFx3), drives 61.5 fF
of an in_tag bit's broadcast to the match logic at 180 ps of slew, and the
gate after it takes 267.5 ps. At repair the buffer's wires were estimated
from the global route, so the setup repair that follows saw no violation.
The repaired database was not kept, and E3's route goes to sign-off as it
is.

A valid macro 7.68 um higher (E4, ``/var/cache/wcb-build-s11g``, from the
floorplan) was worse at global route: 152, 228 and 486 units of overflow
(173 over the macros), 21 crossing nets, 60 slew pins and 55.4%
utilization. With the shift hold margin at 10 ps, two more global routes
ran (4 threads each): E5, from E3's clock
tree database with the macro 3.84 um up, put in 231 shift hold buffers and
ended with 8 crossing nets, 220 units of overflow and hold at FF -12.0 ps
(in_data[110] to match_data[110], a register pair whose clock skew moved
after the last legalization); E6, from the floorplan with the macro 5.76 um
up, 12 crossing nets, 315 units and 48 slew pins. Neither went on to the
detailed route. The raised macro stays at 3.84 um, and between runs of the
same flow the crossing nets range from 3 to 8, the floor that the detailed
route leaves. The shift hold margin stays at 5 ps, as in E3, and the repair
stage now runs the same loop on extracted wires with no margin, for
misses such as timeout_q[3]; on E3's route it found 6 registers (a
trial on the routed database, not saved).

Sign-off of the routed slice
----------------------------

s10i's route, filled and streamed without a repair stage (build folder
``/var/cache/wcb-build-s11a``: the route copied as ``5_2_repair``, then
finish, GDS and views), was signed off with ``signoff run
signoff/wcb_slice.toml -j 1 --only layout,decks,timing,logic,goals``
(signoff 1.6d, 47 minutes). The verdict was SIGNOFF FAIL: drc and clocks
failed only on their pending rows, which nothing failed under, and routing,
lvs, slack and electrical were open. The figures:

=============  ======  =============================================================
Check          Result  Figure
=============  ======  =============================================================
routing        open    16 router violations; 4 shorts (net1034 and the write gate's
                       clock to VDD, net598 to VSS, _01295_ to _16696_ on M2)
lvs            open    3 shorts from the same wires
drc            pass    deck: 0 violations on 36 of 99 windows; 9,252 stock markers
slack          open    func passes at every corner (setup SS +24.3 ps); shift hold
                       -2.5 ps at TT on 5 and -8.0 ps at FF on 18 input registers
clocks         pass    port skew 40.3 ps at SS (at most 53.3), clock slew 31.4 ps
                       at TT (at most 60)
electrical     open    slew over 320 ps on 73 pins at SS, 13 at TT, 5 at FF
ir             pass    VDD 0.421% (2.95 mV at data_macro[3]), VSS 0.319%
power          pass    44.66 mW on the workload at TT, 38.41 mW of it the macros
equiv, rtl     pass
=============  ======  =============================================================

The single-cut grid's drop is thus 0.421% against 0.42% for record 25's
split straps with three-cut stacks, well within the 1% limit.

The top on the raised slice
---------------------------

The top was rebuilt from its floorplan on s10i's slice views (build folder
``/var/cache/wcb-build-s11a``, the top flow of this record, 7 threads). Its
power grid found the slices' macro row from the abstract at 12.667 to
43.763 um and placed its 3 extra M6 pairs from 18.164 um. The clock tree
stage stopped first with ``the trees still differ by 15.8 ps after 40 delay
buffers``: one delay buffer moves the gap by about 26 ps, the gap went from
+12.8 to -12.8 ps with the eleventh and twelfth, and every buffer after the
one put ahead of the slices' tree was then added in front of both trees.
The loop now stops within half a step and delays the right branch; it
stopped at +12.8 ps with 11 buffers. Record 30 then balances the trees at
both corners.

The global route overflowed 45 units and then none after repair. The
detailed route ended with no violation after 6 passes (13,588, 1,771,
1,323, 74, 9, 9, 0). Extracted, before the repair stage, the top read
setup -135.2 ps at SS (TNS -2,929.4 ps) and hold -88.5 ps at FF (TNS
-21,660 ps) on 485 endpoints, nearly all at the slices' store inputs
(st_data, st_tag, st_mask, sn_line), where the slices' registers were clocked
111.5 ps after the top's at FF (record 30). The repair stage added 48
slew buffers and 817 hold buffers, took the wires off 1,768 nets, and its
incremental global route then ran for over an hour on one core; it was
stopped, so the top has no repaired, final or signed-off database on the
raised slice.

The top was then rebuilt from its floorplan on E3's slice views, with
record 30's balance at both corners (build folder
``/var/cache/wcb-build-s11t``, main's top flow of fc817d8, 12 threads).
Its power grid found the macro row at 12.667 to 45.906 um, the valid
macro's higher top, and kept its 3 extra M6 pairs from 18.164 um. The
clock tree stage stopped at 14 SLVT delay buffers, with the slices'
registers 7.6 ps early at SS and 19.1 ps late at FF. The global route
overflowed 71 units and then none; after repair it read setup -62.0 ps at
SS and hold -30.4 ps at FF, with the new hold buffers not yet routed. The
detailed route ended with no violation after 7 passes (13,800, 1,744,
1,376, 97, 40, 38, 38, 0). Its repair stage, extraction and sign-off did
not run in this record.

The routed slice of E3, from the finish stage's image
(``write_layout_image`` in ``flow/lib/platform.tcl``), with the valid
macro standing higher at the east end of the row:

.. image:: wcb_slice_routed_e3.png
