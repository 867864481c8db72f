Slice: the macro row raised above a drain band
==============================================

Record 27 traced the crossings of the macro row to the band just above it:
every drain output ran east there, from its register by the western macros
to its port low on the east edge, and the band was full. Each macro's read
data pins are the lowest quarter of its pin edge (0.1 to 6.2 um above its
foot), so this session raised the row and gave the read data a band of its
own below it. The macros' foot moved from 0.288 um to 12.384 um (126 M4
pitches of 0.096 um, so the pins stay on track), leaving 40 rows under the
halo. Each channel then has two mouths, both held by a soft blockage, and
the flow's tests for "in the macro row" (the bays, the channel misfits, the
clock leaves beside the macros) take the row's foot as well as its top; a
misfit leaves the row on its nearer side. The outline, the channels and the
pins are unchanged.

Every run below started from the floorplan with main's synthesis netlist,
in a build folder of its own (``/var/cache/wcb-build-s10a`` to ``-s10g``),
on 3 to 8 threads.

Global route
------------

Overflow is the first and the repaired global route's total; the zones are
summed from the repaired route's congestion report. "Below" is under the
row's foot, "over" is inside a macro's outline, "beside" the channels and
the east bay at the row's height, "band" the 10 um above the row, "upper"
the logic above that. Crossing nets have M2 to M4 guides over a macro's
interior (record 27's census). Record 27's s8f, with the row on the south
edge, is the reference.

====  =========  ===============================  ============  =====  ====  ======  ====  =====  ========  =======================
Run   Foot (um)  Order, placement                 Overflow      Below  Over  Beside  Band  Upper  Crossing  Setup, hold SS, hold FF
====  =========  ===============================  ============  =====  ====  ======  ====  =====  ========  =======================
s8f   0.288      valid first                      333, 426      --     309   63      2     52     60        +10.6, -1.9, -21.9 ps
s10a  12.384     valid first                      366, 516      10     166   26      26    288    17        +13.0, +6.6, -8.1 ps
s10b  12.384     valid last                       264, 214      64     39    18      11    71     32        +10.2, +6.6, -6.8 ps
s10d  12.384     valid fourth                     373, 485      42     128   24      19    270    44        +10.6, +15.0, -5.9 ps
s10c  16.704     valid last                       1,274, 1,677  218    794   279     120   266    95        +11.1, -5.9, -37.5 ps
s10e  12.384     valid last, band held for drain  275, 378      0      15    0       29    334    5         +12.1, +1.0, +2.4 ps
s10f  16.224     as s10e                          965, 1,095    0      104   0       50    937    --        +10.2, +22.5, -4.7 ps
s10g  12.384     valid last, drain pins packed    204, 288      54     115   20      23    66     31        +12.8, +4.0, +0.6 ps
====  =========  ===============================  ============  =====  ====  ======  ====  =====  ========  =======================

Raising the row took the overflow over the macros from 309 units to 39
with the valid macro last (s10b), which keeps its read data, the drain
mask's source, next to the mask's pins, where with the row raised no drain
output has to cross it from above. With the valid macro first or fourth
the drain outputs of the macros east of it still crossed its top. In s10b
what still crosses a macro is the band's overflow under the valid macro (all
256 drain data outputs pass there, against 219 M4 tracks after the reserve),
nine drain outputs guided up through it to their ports beside the row, and
some store register bits placed in the band: global placement drew 107
in_data, 100 match_data and 102 write_data flops there, since the write data
pins lie nearer each channel's south mouth than its north one.

Three fixes for that were tried and not kept:

- The band held for the drain alone (s10e). A fence region for the drain's
  544 flops, their selects and their inverters stopped global placement::

      [INFO GPL-0015] Region area:                   981.938 um^2
      [INFO GPL-0017] Fixed instances area:          911.119 um^2
      [ERROR GPL-0301] Utilization 598.065 % exceeds 100%.

  The fixed area did not change with the region's size or place (890.7 um2
  for regions of 210.6 and 985.1 um2 in a test), so the placer counts the
  whole slice's fixed area against a region's own; record 27's write
  register fences may have met the same limit. The band was then blocked
  for global placement and the drain's cells dropped into it below where
  they were placed. The band and the macros were clean (15 units over the
  macros, 5 crossing nets, 11 store flops left in the band), but the logic
  above the row took the band's 961 um2 share and overflowed by 334 units,
  at x = 30 to 40 um, and its detailed route began at 33,068 violations
  against s10b's 24,449 (25,232 and 28,162 after passes 1 and 2, where it
  was stopped).
- A higher foot, 16.704 um with the band open (s10c) and 16.224 um with it
  held (s10f): the logic above the row lost another 3.8 to 4.3 um of height
  and overflowed by 266 and 937 units.
- The drain data and mask pins packed at 0.096 um from the south end (s10g,
  1.08 to 28.7 um): 115 units over the macros against 39.

Detailed route
--------------

s10b's global route went through the committed route stage (20 passes, then
the resume round) on 8 threads, in 2 h 25 min with both rounds, against
s8f's::

    pass     0      1      2     3     4     5     6     7     8     9   10   11
    s10b 24449  14041  15624  6021  3842  3103  2668  2197  1790  1389  870  666
    s8f  24886  13457  15179  6582  4028  3081  2473  1870  1585  1187  691  483

    pass    12     13     14    15    16    17    18    19    20
    s10b   528    441    371   357   332   385   294   255   240
    s8f    374    331    314   278   254   304   235   222   200

    resume  0    1    2    3    4    5    6    7    8    9   10   11   12  13  14  15  16
    s10b  296  296  296  195  189  182  177  170  165  156  136  112   94  63  49  47  45
    s8f   250  250  250  193  184  178  173  165  158  154  148  129  109 102  97  96  96

=====================================  ======  ======  =====
Zone                                   s8f     s10b    s10b
                                       resume  pass    resume
                                               20
=====================================  ======  ======  =====
macro row (foot - 1.2 to top + 1.2)    83      27      13
logic above the row                    13      213     32
=====================================  ======  ======  =====

The 45 left are the fewest of any slice route so far. The row's 13 are M4
shorts and spacing faults on nets that the global route still took across a
macro: at the valid macro's two edges (``_02605_``, ``net790``,
``net1034``), and three clock nets (``clknet_1_0__leaf_core_clk`` over
data_macro[2], the write gate's first clock net over the valid macro, and
``core_clk`` at data_macro[3]'s north-west corner). The 32 above the row
are at x = 30 to 40 um, y = 60 to 90 um, the match logic, where pass 20 had
left 213: 20 M3 spacing faults, 20 of the 32 with VDD or VSS, beside the
straps' via stacks. The route's layout is in
``runs/wcb_slice_routed_s10b.png``, drawn from its ``5_route.odb``.

Routed timing and the repair stage
----------------------------------

On extracted wires the routed slice (45 violations) read::

    routed slow: setup WNS 17.5 TNS 0.0, hold WNS 13.4 TNS 0.0 (ps)
    routed fast: setup WNS 220.1 TNS 0.0, hold WNS -7.6 TNS -22.8 (ps)

The committed repair stage (15 threads, 27 min) mended 65 slew violations
with 55 buffers and 15 resized cells and the 16 hold endpoints with 12
buffers, legalized 82 cells and took the wires off 155 nets, but its
reroute's passes went::

    6230 2027 1593 976 798 754 701 608 568

and on the rerouted wires the slice read -33.1 ps setup (TNS -2,160.9 ps)
and +4.2 ps hold at FF, so the stage undid the route. The guides of the
30,544 untouched nets, put back from the routed database before the
reroute, gave the same first pass (6,230), so the incremental global
route's new guides are not the cause, and that change is not kept. With
the stage's repairs taken out (no cell changed, no net touched) the same
session's first pass ended at 78, as a first pass resumed from the routed
database does, so the 6,230 come from the repairs themselves: the 55 slew
buffers and 12 hold buffers on long nets, the 15 resized cells and the 82
cells legalized around them. The repairs that the routed slice needs must
therefore be made before the detailed route: the global route stage keeps
15% of the slew and load limits and 15 ps of hold in hand, which left 65
slew violations and 16 hold endpoints on the extracted wires.

One cut per via at the straps
-----------------------------

The 20 M3 spacing faults in the match logic lie on the M5 straps' via
stacks, at x = 33.86, 36.56, 39.26 and 41.96 um. Each stack from an M2 rail
to a 0.12 um strap had three V2 cuts in a row across the strap
(``VIA23_1_3_36_36``) and two V3 and V4 cuts, so its M3 pad spans about
three M3 tracks. The power grid stage now stacks one cut per via
(``add_pdn_connect -max_columns 1``): 2,698 VDD and 2,915 VSS stacks, as
before, of single cuts. The detailed router's ``-repair_pdn_vias`` was tried
on the routed slice first and removed no via.

From the floorplan (s10i, main's flow of this record with that change, 15
threads) the global route had 9,866 more units of capacity (997,551), and
overflowed 155 units at the first route and 197 after repair (against s10b's
264 and 214), 32 of them over the macros; after repair setup read +11.4 ps,
hold +14.9 ps at SS and +5.3 ps at FF, at 54.9% utilization. Its detailed
route, against s10b's::

    pass     0      1      2     3     4     5     6     7     8     9   10   11   12   13   14
    s10i 23861  13261  14849  5589  3464  2500  1973  1592  1102   964  515  384  275  227  183
    s10b 24449  14041  15624  6021  3842  3103  2668  2197  1790  1389  870  666  528  441  371

The route was still running when this record was written. It ended at 127
after pass 20 and at 16 after the resume round; record 29 gives its end.

What was not run
----------------

Finish, GDS, views and the slice's sign-off did not run on the raised row
in this record, and the top was not rebuilt on it. The
top's power grid now places its extra M6 pairs over the slices' macro row
as it finds it in the slice abstract; on the old abstract that gives the
old three pairs from 7.364 um, and on the raised slice it has not run. The
review of the change (the design review's *Raised macro row* table) lists
what else is open: the drain registers' clock leaves (F5), the channel
comparison's mouths (F6), utilization at global route (54.9%, F8) and the
ECO room's distance from the snoop-pending bits' loads (F9).
