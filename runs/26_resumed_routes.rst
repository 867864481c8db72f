Slice: resumed detailed routes and the guides across the macros
================================================================

This session's runs, each in a build folder of its own, on 8 threads
(record 24's route resumed), 7 threads (the slice rebuilt from the clock
tree with slew repair at global route) and 2 threads (global route
variants). Scripts: record 24's route resumed (s8a) and the global route
variants read main's setup of 2ead4c9 with short scripts of their own, which
load the database, set the routing layers and call ``detailed_route`` or
``global_route``; s8c and s8f ran branch s8's stage scripts (the slew
repair in ``grt.tcl``, the resume round in ``route.tcl``), s8f with the
macro order below. s8c's route stage ran with the first draft of the resume
(passes 0 to 30, three rounds), which was stopped after its pass-20 round
and whose first resume round was then run to pass 16 as committed.

A detailed route resumed from its own wires
-------------------------------------------

Record 25 found that the router's single-step mode does nothing on a
loaded routed database. A plain ``detailed_route`` on that database does
work: it keeps the wires, its first pass reroutes only the windows that hold
a violation, and the following passes run its own schedule again. From
record 24's routed slice (``5_route.odb``, 202 violations after pass 20),
passes 0 to 16 of one such round, on 8 threads beside another route on 7,
took 64 minutes::

    296 296 296 199 183 171 147 140 136 136 123 121 115 106 102 89 89

Run twice, the round gave the same figures pass by pass, so it repeats at
the pinned thread count. A longer round went on to pass 17, whose larger
windows took it back to 146, and from pass 23 on each pass took 11 minutes
(107 at pass 22, stopped there). A second round from the 89 began at 146
and was back at 90 by its pass 7 (``146 146 146 95 93 92 90 90``), so one round
takes what resuming can give.

Two ways that do not work, each tried on the same database:

- a second ``detailed_route`` in the session that had routed: its first
  pass read 592 violations against 296 from a new session, so each round
  runs in a session of its own;
- an incremental global route with no edits before the round: it left the
  guides as they were and the first pass read 296, so the repair stage's
  28,801 (record 25) came from its 670 rerouted nets, not from the global
  route's guides.

``flow/wcb_slice/route.tcl`` now runs the route and one resume round, each
in an OpenROAD session that it starts and reads back, and writes
``5_route.odb`` from the last round. On record 24's slice that is
202 -> 89 violations for about an hour more.

What the 89 violations are
--------------------------

The round cleared the logic's middle (90 to 4, M3 spacing at x 34 to 42,
y 58 to 68 um). The other 85 lie in the macro row, 84 of them on M4: 74
shorts and 11 spacing or end-of-line faults, each at a macro's west edge
(x 15.1, 30.0, 44.9 and 59.7 um) or at u_valid's east edge (67.9 um). They
are M4 wires laid straight through a macro, which blocks M1 to M4, shorting
its obstruction and its supply pins. The 45 nets concerned:

=========================================  ====  ============================================
Nets                                       Nets  Path
=========================================  ====  ============================================
drain outputs to their port buffers        14    inverter above the row in bays 0 to 2 (x 11
                                                 to 30 um) to a BUFx2 at the east pins below
                                                 the row top (x 84 to 88, y 1 to 25 um)
write data of data_macro[3]                11    drivers in the east bay across u_valid
read data of data_macro[2]                 6     across data_macro[3]
clock leaves                               4     match_clk, u_drain.out_clk and buffer_clk
address and scan enable                    4     shared address, one SE net
others                                     6
=========================================  ====  ============================================

Their global guides already cross the macros: the 45 nets have 85 guide
boxes on M2 to M4 over a macro, and the detailed router keeps to its
guides, so no number of passes takes them round. These are the same nets
that record 25's zone report put over zero-capacity gcells.

The east bay below the row (x 68 to 89.4 um, y 0 to 28.3 um, 600 um2)
where the drain outputs must come down to their pins holds 313 um2 of
cells on record 24's slice: 540 hold buffers (126 of them on u_valid's
inputs, whose pins face the bay, and the rest on the port registers'
inputs), 209 flops of the input, match and write registers, 194 port
buffers and about 1,000 gates. Its top (x 70 to 90, y 20 to 30 um) holds
115 units of the global route's overflow, which is why the route takes the
drain outputs down through the macros instead.

Global route variants
---------------------

Each global route ran again on record 24's repaired placement
(``5_1_grt.odb``), 2 threads, and counted the M2 to M4 guide boxes that
lie over a macro, over every net:

=====================================================  ========  ==============
Variant                                                Overflow  Guides / nets
=====================================================  ========  ==============
as the stage routes (5 rounds)                         856       365 / 115
clock rules dropped, 5 rounds                          1,348     356 / 139
clock rules dropped, 30 rounds                         669       347 / 103
the same, east bay's reserves set to 0                 3,718     936 / 187
=====================================================  ========  ==============

More rounds lower the total but leave the crossings; the region setting
took capacity away instead of giving it (the total resource fell from
986,706 to 981,424), and was not read further. None is kept.

The drain data's pins above the row, resumed
--------------------------------------------

s7a (record 25: the drain data's pins between the row top and the clock,
256 violations after pass 20) resumed the same way reached 187 by pass 12
(``334 334 334 249 241 239 230 220 210 209 192 188 187``), against 89 for
record 24's pins, and was stopped. Its middle does not clear as record
24's did; the pin plan stays reverted.

Slew repair at global route
---------------------------

Record 24's routed slice had 691 pins over 320 ps at SS, and repairing them
after the detailed route reroutes every window that a new buffer's net
crosses (record 25). The global route stage now runs ``repair_design`` on
the global route's wires with 15% slew and load margins before its setup
and hold repair. From record 24's clock tree (s8c, 7 threads):

=========================================  ===============  ===============
Step                                       Record 24        s8c
=========================================  ===============  ===============
first global route, setup (SS)             -222.5 ps        -222.5 ps
repair_design                              --               655 buffers on
                                                            377 nets, 186
                                                            resized; -137.1
after setup and hold repair (SS / FF)      -36.5 / +4.3     -37.0 / +0.3
after the threshold swap (SS)              +12.0 ps         +10.2 ps
overflow after repair                      744              768
over the macros / elsewhere                454 / 288        459 / 308
utilization                                52.8%            54.3%
detailed route, pass 20                    202              238
resume round, pass 16                      89               147
=========================================  ===============  ===============

s8c's resume round (7 threads)::

    337 337 337 253 209 195 187 181 179 173 168 161 158 158 150 150 147

Of its 147 violations 86 lie in the macro row, as many as record 24's 85,
and 61 in the logic's middle, against 4: the 655 buffers (utilization
52.8% to 54.3%) crowd the middle, and the resume round clears it less
well. The slew repair is kept, since the repair stage cannot buffer after
the detailed route without rerouting most windows, but its margins were
not tuned: 377 nets were buffered where 171 were over on the routed slice.
Its cost is to be read again on s8f's route.

The valid macro at the row's west end
-------------------------------------

The east bay is crowded because two things meet there: u_valid, last in
the row, opens its channel and its 206 nets into the bay, with 126 hold
buffers on its inputs, and the drain data's 190 pins below the row top take
their port buffers there. data_macro[3]'s write data, driven from the bay,
then crosses u_valid to reach that macro's pins. With the macro order
turned to ``{*valid* *data*}`` (u_valid at x 0.2 um, data_macro[0] to [3]
east of it, data_macro[3]'s pins opening into the east bay), from the
floorplan on (s8f, 7 threads, with the slew repair above):

=========================================  ===============  ===============
Figure                                     s8c              s8f
=========================================  ===============  ===============
first global route, overflow               803              333
repaired global route, overflow            768              426
over the macros / elsewhere                459 / 308        317 / 109
nets over zero-capacity gcells             39               27
after the threshold swap, setup (SS)       +10.2 ps         +10.6 ps
after hold repair, hold (FF)               +0.3 ps          -21.9 ps
utilization                                54.3%            54.3%
=========================================  ===============  ===============

The floorplan check passes on s8f's placed, clock tree and global route
databases (channels 19 to 28% filled, ECO room 42.4, 38.2 and 36.2 um2
free). Hold at FF is new: hold repair found 441 endpoints, inserted 3
buffers and stopped (RSZ-0064), leaving ``dr_data[168]`` to
``u_drain.buffer_data[168]`` at -21.9 ps, two drain registers on different
gated leaves; the repair stage's hold step is to take it. The order is
kept (setup.tcl), and s8f's detailed route (8 threads, with the resume
round) was started from its global route; it had not ended when this
record was written, so the floorplan is judged at global route only.

The ECO room on the routed slice
--------------------------------

The floorplan check with the room measured on every stage of record 24's
slice (``ROOM_STAGES="3_2_place 4_cts 5_1_grt 5_route"``): 41.6 um2 free at
placement, 37.4 after the clock tree, 35.8 after global route repair and
35.8 routed, against the 28.0 it needs; the ECO's clock leaf keeps 13 sinks
(at most 13) to the routed database. The final database's figure waits for
a clean route.

The top's first global route
----------------------------

On record 24's slice views the top's first global route kept 52 units of
overflow after its 20 rounds (44 on M4, in the north margin at S3's
north-east corner by the centre) and stopped the stage (GRT-0116); allowed,
the stage's second route, after repair and legalization, had none (record
25, t7). The first route only gives repair its wires and is routed again
from the start, so it now may keep overflow and writes its own congestion
report (``5_1_grt_congestion.rpt``); the second may keep none.

Next
----

The macro row's crossings come from the global route, and resuming the
detailed route cannot remove them. s8f's route, resumed, is the next
figure; where it still leaves crossings, the nets that cross are named by
its violations as above. The slew repair's cost at the detailed route is
read against s8f's too.
