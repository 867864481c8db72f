Slice: macro-row crossings and the drain data's pins; top: slew at the pins
=============================================================================

This session's runs, each in a build folder of its own: slice trials on 4
threads, the slice's detailed route on 8, the top on 4.

Where the slice's global route overflows
----------------------------------------

``flow/lib/congestion_zones.py`` (new; a report, no verdict) sums a global
route's congestion report by zone. On record 24's slice (split straps,
overflow 744 after repair) the report's items hold 742 units: 454 over
gcells of zero capacity, that is over the macros, which block M2 to M4, and
288 elsewhere. 38 nets cross zero-capacity gcells; by kind (units):

=========================================  =====
Nets                                       Units
=========================================  =====
write data of data_macro[3] (13 nets)      137
drain outputs to their port buffers        150
clock nets (three)                          58
address nets shared by two macros           28
others (scan hops, a select, read data)     81
=========================================  =====

A census of the placed slice (a net with pins below the macro row's top in
two bays) finds 46 such nets; the rest are routed across a macro only
because the global route's pattern takes the shorter corner below the row.
The write data nets are driven by inverters by the east pins below the row
(for example ``_28084_`` at x 88.4, y 16.6 um driving ``wdata_in[37]`` of
data_macro[3] at x 53 um).

keep_bays, which moves each cell below the row whose nets reach another
bay, sent every misfit above the row: it counted the macros on the cell's
supply nets too, so no cell ever reached exactly one macro (1 of 550 moved
to its macro's bay on record 24's slice). Lifted, those inverters were put
back into the east bay by the legalizer (x 88.4, y 33.7 to y 21.3), since
the rows above the row by the east pins were full.

Trials at global route
----------------------

Each trial ran from the floorplan, or from placement where the floorplan
was unchanged, on 4 threads. Overflow is the first global route's and the
repaired one's; the zones are those of the repaired route's report.

=====  ==============================================  ==============  ===========  =========  ==========
Trial  Change (against record 24's slice)              Overflow        Over macros  Elsewhere  Kept
=====  ==============================================  ==============  ===========  =========  ==========
--     record 24's slice                               803 / 744       454          288        --
s7a    drain data pins between the row's top and the   798 / 803       644          152        routed
       clock, the other south pins below the row
s7b    s7a, a buffer per macro on shared address       725 / 821       583          228        no
       nets, clock buffers lifted out of the row,
       keep_bays again after legalizing
s7d    record 24's pins, the buffers and the lift      874 / 921       493          427        no
s7f    s7d and BUFx4 output port buffers               1,173 / 1,370   731          638        no
s7g    s7d and keep_bays counting signal nets only     4,704 / 5,262   3,011        2,249      no
s7e    s7d's tree, 20 congestion rounds in place of 5  1,653 / 2,305   1,271        1,028      no
s7h    s7a, the buffers and the lift, and the east     782 / 870       565          304        no
       bay held to 20% in global placement
=====  ==============================================  ==============  ===========  =========  ==========

Two combinations not in the table, s7b with the keep_bays fix and BUFx4
output buffers added (3,777 at the first route) and the same without the
pin plan (s7c, 5,180), pointed to those two changes, which s7f and s7g
then took apart.

With the drain data's pins above the row, the drain outputs left the
zero-capacity gcells (150 units to none) and the overflow elsewhere fell
to 152, the lowest of any trial; but the east bay, emptied of the drain
data's port buffers, filled with the write data registers of data_macro[2]
and [3] and their inverters, and their nets crossed u_valid (644 units over
the macros). The per-macro buffers on the shared address nets and the
lifted clock buffers took those nets off the zero-capacity gcells (s7b:
none of the clock or address nets is left there), but the totals did not
fall. keep_bays with its fix sent 210 cells into their macro's channel at
the channel's centre, and the first route overflowed six times as much; it
is not kept, and keep_bays stays as it was (every misfit lifted), which is
what every routed slice so far has run with. BUFx4 output buffers at the
east pins cost 300 units at the first route. Twenty rounds of congestion
repair dropped one clock root's spacing rule after another (GRT-0273) and
ended worse. Holding the east bay to 20% did not keep the crossings out
(565) and cost 22 ps of setup after the swap step (-12.3 ps).

s7a went on to detailed routing, since it removes a cause that record 24
named (the drain outputs across u_valid) with the least overflow outside
the macros. In s7a's repaired route the write data nets hold 366 of the
644 units over the macros, data_macro[2]'s read data 95 and three clock
nets 63.

Slice: the drain data's pins routed (s7a)
------------------------------------------

s7a (branch s7a, the pin plan of 11a0e29 on adef45f's slice flow) was
routed in detail on 8 threads: 20 passes in 2 h 36 min, peak 14.5 GB, and it
stopped at 256 violations, against record 24's 202::

    27279 15605 16804 6122 3412 2459 1868 1564 1379 1177 928 744 556 526 413 325 311 346 298 268 256

=====================  ==========  =====
Zone                   Record 24   s7a
=====================  ==========  =====
macro row (y < 29.4)   112         107
logic's middle         89          149
=====================  ==========  =====

The drain outputs left the macro row's violations, as planned; their place
went to the write data of data_macro[2] and [3] (write_data[186],
[192], [222] and 20 more among the row's nets), left as M4 shorts over
u_valid (87 M4 shorts in the row, 42 of them with a supply rail). The
middle's violations gathered at x 30 to 50 um, y 60 to 70 um (116 of 149):
M3 spacing (27) and end-of-line keep-outs on M2 to M4 (39) between the
logic's own nets, 11 of them with the clock root's net ``core_clk_regs``
and its delay chain. Why the pin plan moved them there was not traced. The routed layout is in ``runs/wcb_slice_routed_s7a.png`` (written by the
finish stage). The pin plan is therefore not
kept: 48ba735 reverts it, and the drain data's pins stay spread up from the
south edge.

Sign-off in part on s7a's finished route (``--only
grid,power,ir,slack,clocks,electrical,routing,antenna``): grid PASS; ir
passes apart from the wcb_slice:ir pending row (VDD 0.42%, VSS 0.27%);
slack OPEN (setup -32.4 ps at SS, ``snoop_line_q[14]`` to
``u_lines.pending_q[30]``; shift-mode hold -14.1 ps at FF on
``mk_close[1]``); clocks OPEN (port skew 55.7 ps against 53.3 ps at
``dr_epoch[1]``); electrical OPEN (610 pins over 320 ps at SS, since the
repair stage did not run); routing OPEN (its 256 violations).

Finished on its route without the repair stage and extracted, s7a read
-32.4 ps setup at SS (TNS -169.3 ps) and +1.4 ps hold at FF (record 24's
route: -33.3 ps, TNS -1,562.8 ps; +6.2 ps). Its views give the drain data
outputs a clock-to-output of 432 to 599 ps at SS (mean 521 ps at the
smallest load), no better than record 24's slice (386 to 613 ps, mean
511 ps); the ccf5a02 slice's model had 314 to 468 ps (mean 346 ps). On the top, built on
record 24's slice views below, the worst routed setup paths end at the
drain's input registers (``u_drain.in_beat_q[180]``): the slice's drain
data now leaves about 165 ps later (mean) than from ccf5a02's slice; in
record 24's slice those outputs' drivers sit 60 to 76 um from their pins.
Where ccf5a02's drivers sat was not read. This is listed as open.

Two more ideas judged and dropped
---------------------------------

Fences for the write registers: each data macro's write register bits and
the inverters that drive its write data pins (512 cells) were put in a
region over the macro's channel for global placement only. With EXCLUSIVE
and with INCLUSIVE regions alike, global placement warned that its target
density was too low for the region's free area (GPL-0302, once for each
region) and then diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Continuing the route: the router offers single steps
(``detailed_route -single_step_dr`` and ``drt::step_dr`` with a pass's
nine arguments), but on a loaded routed database the steps did nothing,
since the router keeps no markers from the earlier run; its own check
(``drt::check_drc``) read 681 violations on record 24's routed database,
which the route had ended at 202. Taking the wires off the 138 nets in the
route's violations and routing again (incremental global route, then
detailed route) gave 4,525 violations after the first pass and 1,073
after the second, on 3 threads at 24 minutes a pass; a new detailed route
starts its pass schedule again, whose first passes rip up every net in
each window.

The repair stage's reroute
--------------------------

On record 24's slice the repair stage's reroute began at 152,459
violations. Its incremental global route routes every net again from the
placement, and the stage had not set the global route stage's layer
reserves (M2 0.30, M3 0.20, M4 0.15, M5 0.10), so its guides differed from
those that the detailed route had followed; the reroute's first pass rips
up every net in each window and follows the guides. With the reserves and
the extracted layer capacitances set as at global route, the same stage on
the same database (3 threads) began at 28,801 violations, about what a
fresh route's first pass gives (27,279 on s7a). Its incremental route then
also ran for over 20 minutes, dropping one clock root's spacing rule after
another (GRT-0273), until it was given the global route stage's five rounds
and allowed the overflow that the slice's global route keeps. Both changes
are kept at the slice; the top's repair stage takes its reserves too. The
reroute remains nearly as long as the route itself, so the slice's repair
stage did not run this session.

Slice IR drop on the split straps
---------------------------------

Sign-off's own analysis (``signoff run signoff/wcb_slice.toml -D
stage=5_route --only grid,power,ir``) on record 24's routed slice, the
first routed layout with the split straps::

    PASS  grid         7 of 7 items passed
    PASS  power        3 of 3 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row wcb_slice:ir: remove the row

    drop/VDD  0.42143 % (at most 1), 2.95 mV at data_macro[3].u_data.u_macro (48.946, 14.208)
    drop/VSS  0.28514 % (at most 1), 2 mV at clkbuf_macro_data_macro_1__u_data_u_macro1179 (25.002, 31.05)

(power 44.6 mW, of which the register files 38.4 mW). The wcb_slice:ir
pending row is removed. The route has 202 violations, so the figure is a
routed estimate, not a sign-off of a clean layout.

Top: slew at the pins
---------------------

Sign-off's electrical check on record 24's top found slew over 320 ps on
645 pins at SS. Read with the sign-off SDC on the placed top of the
committed flow (ccf5a02 slice views), 663 pins were over; the worst were
``scan_mode``'s loads at the centre (1,431 ps), the eight reserved APB
read data bits (545 to 599 ps at their synthesis buffers), and then 435
drain join inputs and 216 repeaters at 360 to 484 ps, all on nets driven by
a slice's output pin.

- ``scan_mode`` is held at 0 in the functional SDC, and the timer computes
  no slew on a constant, so repair_design never buffered its net. Slew
  repair now runs with the level's case analysis lifted for its own run
  (``repair_design_uncased`` with ``case_ports``), at placement and in the
  repair stage.
- The reserved read data bits are tie cells behind a synthesis buffer
  each; with the pins left out of global placement, the buffer of
  ``apb_prdata[20]`` sat at x = 638 um, 640 um from its pin. Each buffer of
  a constant output now moves to its pin before tie repair, which puts a
  tie cell beside it. Moving every single-load output driver to its pin
  (377 cells, and 246 with a 50 um reach) crowded the north margin: global
  route then overflowed by 55 and 40 and stopped (GRT-0116); the committed
  rule moves only the 8 buffers of constants.

With the lifted case analysis and the first, wider move (377 drivers),
the placed top on the same views had 652 pins over, none of the first two
kinds. The committed rule was placed and routed on record 24's slice
views (below). The join inputs remain: in the ccf5a02 slice
model each drain data output has 24 fF of its own (its port buffer sat far
from the pin) and a BUFx2's transition (165 ps at 23 fF, 328 ps at 46 fF).
record 24's slice views give 2.1 fF on average (at most 11.1 fF), but a
clock-to-output of 527 ps against 358 ps, since those outputs' drivers sit
60 to 76 um from their pins. BUFx4 output buffers in the slice were tried
for the top's sake and cost 300 units of overflow at the slice's first
global route (s7f), so they were not kept.

Top: rebuilt on record 24's slice views
---------------------------------------

The top was rebuilt from its floorplan (branch t7, whose top scripts are
those of 11a0e29) on views written from record 24's routed slice
(``VIEW_STAGE=5_route``, its 202 violations kept), on 4 threads, as a test
of this session's top changes and of the M7 straps placed from split
slice pins (``pdn: M7 over R0 slices from 1.144 um, GROUND first, spacing
2.156 um, pitch 5.400 um``). Its first global route overflowed by 35 to 55
units in the north margin near S3's north-east corner (x 375 um, y 107 to
110 um, M4) with each version of the output-driver move, including the
committed one (8 buffers moved, 52 units), and the stage stopped
(GRT-0116); the committed stage allows no overflow there. For this test
only, both global routes were run with ``-allow_congestion``; the repaired
route had none. On the ccf5a02 views (record 24) the stage, without the
move, had no overflow. The top scripts of adef45f, without any of this
session's changes, placed on the same views and floorplan (4 threads),
overflowed by 58 at the same gcells (x 375.1 to 376.2 um, y 108.3 to
110.0 um) and stopped the same way, so record 24's slice views cause it,
not the move. It is listed as open.

=================================  ===============================
Stage                              Figures
=================================  ===============================
placement                          +6.4 ps, 33.8% outside the slices
global route, repaired             -73.5 ps SS, -7.5 ps hold FF, overflow 0
detailed route                     9 passes, 1 h 20 min, 0 violations
routed, extracted                  -90.8 ps SS, -24.7 ps hold FF
repair stage                       78 slew buffers, 149 hold buffers, reroute 0 in 6 passes (57 min)
repaired, extracted                -197.4 ps SS, -7.4 ps hold FF
=================================  ===============================

Detailed route::

    13520 1695 1465 118 19 9 4 4 0

Repair stage reroute (no DRT-1231 stop this time)::

    1697 285 269 19 7 7 0

Sign-off in part on the finished top (``--only
grid,power,ir,slack,clocks,electrical``)::

    PASS   grid         7 of 7 items passed
    OPEN   electrical   1 of 13 items passed
            slew/func/SS: 78 pins over; worst wire1674/A 0.5264 ns
            capacitance/func/SS: 2 pins over; worst load_slew7600/Y 27.49 fF (at most 23.04)
    FAIL   slack        39 of 42 items passed
            setup/func/SS: -0.19739 ns, u_slice0/dr_data[44] to u_drain.in_beat_q[82]$_DFF_P_/D; 53 of 15024 endpoints miss
            hold/func/FF: -0.007436 ns, u_router.u_west_slot.st_data[93]$_DFF_P_/QN to u_slice3/st_data[93]
    ERROR  power, ir    there is no file build/wcb_slice/6_final.gds (record 24's slice has no GDS)
    PASS   clocks       16 of 16 items passed

Slew at SS fell from 645 pins (record 24) to 78; none is on ``scan_mode``
or the reserved APB bits. The setup miss comes from the repair stage
itself: the slice's drain output ``dr_data[44]`` (584 ps after the slice's
clock pin at 16.9 fF) now drives ``wire7663``, an HB1xp67 that
repair_design put in as a wire repeater (20.7 fF, 391 ps of slew, 194 ps),
and three join ORs follow. The stage had freed the kit's hold buffers
before repair_design; they are now freed just before hold repair, at both
levels. The top's repair stage was run again with that order on the same
routed database (4 threads): 79 slew buffers, 149 hold buffers, reroute
clean in 6 passes (``1827 277 263 19 7 7 0``), and repaired, extracted
-16.3 ps setup at SS (TNS -16.3 ps) and -7.2 ps hold at FF, against
-197.4 and -7.4 ps. Its sign-off was not run before landing.
