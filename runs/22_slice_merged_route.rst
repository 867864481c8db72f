Slice: the merged flow routed, channel strays and strap pairs
=============================================================

The slice was rebuilt from its floorplan with the merged flow of this
session (macro bays, port buffers, clock leaves split at the macros, the
new grid and the ECO room), on 8 threads, in a build folder of its own.
Synthesis was taken from the main build, since the RTL and synthesis
script are unchanged.

Strays in the channels
----------------------

The first rebuild (the flow of 9c11be9 plus the strip obstruction below)
reached global route with 2,882 units of overflow, against 1,484 for
c8a6f9b and 1,148 for the bays alone. Of the 300 nets that appeared most
in the macro row's overflow, 129 joined a drain-select gate to an output
port buffer and 69 were chains of long-wire repeaters. Repair at
placement buffered the drain outputs of the west macros towards their pins
on the east edge and put 41 of the repeaters into the channel of
``data_macro[3]``::

    dr_data[32] pin(89.2,5.9): <- output618(86.4,26.7) <- wire1016(57.5,19.7) <- wire1017(27.2,31.6) <- _27634_(2.1,42.7)

Each such net entered that channel by its mouth and left by it again. The
channel rule of the clock-tree stage moved only cells that reach another
macro. It now also moves a cell out of a channel between two macros when
none of its nets reaches that channel's macro or another cell in it, to
just above the channel mouths, and placement applies the rule too::

    place: 72 cells moved out of channels that another macro feeds or that reach nothing in them (65), 1 of them above the macro row, 0 left

The floorplan also blocks M1 to M4 in the 0.288 um strip between the south
edge and each macro. On the route of c8a6f9b, 70 of the 289 violations sat
in one 5 um square at the south-west corner of ``data_macro[3]``, where
nets were squeezed under the macro from one bay to the next.

=========================================  ==========  ===========  ===========
Global route (SS setup / FF hold, ps)      c8a6f9b     merged flow  with strays
                                                                    moved (76835f2)
=========================================  ==========  ===========  ===========
overflow, after repair                     1,489       3,030        933
setup / hold before repair                 --          -231.9 / -65.3  -216.5 / -53.2
setup / hold after repair                  --          -54.3 / -10.7   -29.6 / -8.6
=========================================  ==========  ===========  ===========

Detailed route
--------------

The routed run (76835f2, with the repair stage of 3d96d56) ran its 20
passes in 2 h 59 min on 8 threads, peak 15.7 GB, and stopped at 292
violations, like c8a6f9b's 289::

    28328 15883 17528 7025 4628 3331 2809 2320 2007 1804 1314 885 728 609 569 460 416 520 431 346 292

The violations moved. The south corners of the macros are clean, 61 lie
in the macro row, and 198 in the middle of the logic (x 25 to 45 um, y 50
to 95 um). There, 132 of the 198 lie within 1 um of an M5 strap pair, and
they stack up at the pairs' x positions (32 at x = 34.0 um, 53 at 39.0 to
39.5 um, 14 at 28.5 um). Global route had shown the same columns: all of
the middle's 129 units of overflow there are horizontal, 63 of them in the
one gcell column at x = 33.6 um and 46 at 38.8 to 39.3 um. Each VDD and
VSS strap has a via stack down to every rail of its net, and the stacks
block M2 to M4 beside the strap. With the two straps of a pair 0.072 um
apart, both stacks fall in one gcell column, and in the middle of the
slice, where the horizontal demand is highest, that column overflows. The
cells beside the violations are those of the region (NOR2, AOI22, NAND2,
INV, OAI22 and AND5 first), so the cell choice is not the cause.

Extracted, the routed slice read::

    routed slow: setup WNS -20.1 TNS -384.5, hold WNS 17.7 TNS 0.0 (ps)
    routed fast: setup WNS 200.0 TNS 0.0, hold WNS -9.0 TNS -9.0 (ps)

against -111.6 and -13.5 ps on the route of c8a6f9b. Global route now
times its wires with the capacitance fitted to extraction (record 14),
which c8a6f9b's flow did not, and the routed, extracted setup came out
9.5 ps better than global route's after repair (-29.6 ps), where c8a6f9b's
had been 87.8 ps worse than its own (-23.8 ps). That global route's timing now
tracks the extracted one was shown on this run only.

Strap pairs split
-----------------

The grid keeps its straps, widths and pitch, so that each net's drop does
not change, but puts the VSS strap half a pitch (2.7 um) from the VDD
strap, so that no gcell column holds two stacks (branch s5-straps,
d9edf3b). Rebuilt to global route on 3 threads::

    after repair slow: setup WNS -36.5 TNS -260.4, hold WNS 17.9 TNS 0.0 (ps)
    after repair fast: setup WNS 185.1 TNS 0.0, hold WNS 4.3 TNS 0.0 (ps)

=====================================  ==========  ===========
Global route, after repair             pairs       split
=====================================  ==========  ===========
overflow                               933         744
of it in the logic's middle            129         99
setup SS / hold FF (ps)                -29.6 / -8.6  -36.5 / +4.3
=====================================  ==========  ===========

The middle's overflow still sits in the gcell columns of single straps (13
to 32 units each at x = 30.8, 35.9 and 38.8 um), so there the horizontal
demand is at capacity and each stack still tips it. The change is not
merged: the top's M7 straps over the slices' supply pins are placed for
pins 0.192 um apart and must follow the new spacing first, and the split
pairs have not been detail-routed.

Repair stage
------------

The repair stage (3d96d56) on this routed slice repaired setup with 2
resized cells and 1 pin swap, on extracted wires::

    0*    | ... |  -20.077 | -23.4 | -384.5 | 42 | u_lines.pending_q\[0\]$_SDFFE_PP0P_/D
    final | ... |    2.887 |   0.0 |    0.0 |  0 | u_lines.pending_q\[30\]$_SDFFE_PP0P_/D

Hold repair found 5 endpoints on scan inputs (``in_data[192]/SI`` worst,
-9.0 ps), inserted no buffer and stopped at -1.7 ps with RSZ-0064; why it
inserted none was not traced. Only 13 nets were unrouted, but the detailed
router works over every region that still holds a violation, so its 20
passes went from 921 to 451 violations, more than the route's 292::

    921 474 442 324 308 268 259 244 232 232 1047 524 493 468 456 456 454 441 439 439 451

It then stopped in post-processing with DRT-1231 on
``u_lines.tag_q[667]/SE``. The retry unrouted that pin's net and began all
20 passes again; it was still routing at landing. A retry after the last
pass should run few passes, and the stage only makes sense on a route that
is clean or nearly so.

Not run
-------

The finish stage and sign-off of this slice did not run. The split pairs
have not been detail-routed, and neither the slice's nor the top's IR drop
has been analysed with them.
