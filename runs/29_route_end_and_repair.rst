Slice: the single-cut route's end, and repairs before the route
==============================================================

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
macro's interior on this global route; 30 of them cross the valid macro.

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

The census of s10i's global route puts 30 of its 35 crossing nets on the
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
E2b went on to the detailed route.
