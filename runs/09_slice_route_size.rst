Slice routing: padding, scan enable and the core sized for its routed area
=========================================================================

Two detailed routes of the slice were run on M2 to M5, on the padded
placement at the old outline and then on a core sized for its routed area.
Both were built with ``make`` from the scripts of the commits named below.

Placement at the old outline
----------------------------

The clock tree stage of the committed flow ended at -49.0 ps. Its worst
paths started at ``scan_en``, which the functional SDC timed as a store-slot
input with 580 ps of input delay, so repair had built a tree of SLVT buffers
(``load_slew*``, ``BUFx16f_ASAP7_75t_SL``) to its 4,047 enable pins::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: snoop_line_q[33]$_DFF_P_
     580.0  840.6 v input external delay
    1250.1   data arrival time
     -49.0   slack (VIOLATED)

In the flow, ``scan_en`` is now held to the shift clock's period, as at the
top (sign-off holds it at 0 by case analysis in this mode). Placement also
pads every cell by one site on each side, in global and detailed placement,
to spread the M1 pins. Both went in at commit 0c9f10f.

==========================  ==================  ===================
Figure (SS)                 before (34c9d8b)    after (0c9f10f)
==========================  ==================  ===================
placed WNS                  -16.8 ps            +31.1 ps
clock tree WNS              -49.0 ps            +12.8 ps
clock tree utilization      56.7%               56.5%
global route usage M2 / M3  --                  59% / 61%
global route usage M4 / M5  --                  51% / 31%
==========================  ==================  ===================

The detailed route of that database did not converge either:

=========  ==========  ==============
Pass       Violations  Elapsed
=========  ==========  ==============
0          50,573      9 min 56 s
1          44,964      about 13 min
2          48,548      about 12 min
3          41,927      25 min 57 s
=========  ==========  ==============

It was stopped in pass 4. After pass 3, nine tenths of the violations were
on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   5515    592   4096    106   3051    144    398
    eolKeepOut           0   4884      0   5106      0   5951      0   1233

A map of the global route's guides over 2 um bins showed two regions, west
of the middle and along x = 70 to 80 um, with about twice the wire of the
rest, at the same cell density (48% to 52% in each region), so the
congestion is the logic's wiring and not a packing fault of the placer.

Core sized for the routed area
------------------------------

From the scan netlist (3,474.8 um2) to the globally routed slice (3,873.2
um2) taps, the tree, hold buffers and repair added 11.5% of cell area, so
the slice was at 56.9% when routed, although its floorplan was sized at 52%.
The floorplan now grows the scan netlist's cell area by 1.115 before sizing
the core at 52%, so the routed slice is at the target (commit 68ac9b1).

Global route then repairs setup and hold with its own parasitics, legalizes
and routes again from the start, because the incremental reroute crashed
(signal 11 in pin access) in record 06. Reserving more of M2 and M3 for
pin access did not settle: a fifth of M2 and 15% of M3 left 367 gcells over
capacity, and 12% and 8% still had not settled after 74 rounds of overflow
repair. With 5% of M2 and M4 and none of M3 and M5, twenty rounds leave 7
(at the mouth of the channel of ``data_macro[3]``), which the detailed
router takes.

=============================  ==========================  =======================
Figure                         old outline (0c9f10f)       sized (68ac9b1)
=============================  ==========================  =======================
core                           85.536 x 103.680 um         88.992 x 108.000 um
utilization, floorplan         53.1% (taps counted)        47.9%
utilization, global route      56.9%                       52.6%
placed WNS (SS)                +31.1 ps                    +1.0 ps
clock tree WNS / hold (SS/FF)  +12.8 / +5.6 ps             +21.4 / +6.5 ps
after repair at global route   --                          +0.3 / +8.6 / +12.3 ps
global route overflow          0                           7
=============================  ==========================  =======================

The slice's synthesized netlist also changed between the two runs (25,895
to 25,366 cells, the same 4,047 flops): the assertions' reset gate changed
the RTL text, and ABC mapped it differently.

Detailed route of the sized slice
---------------------------------

The detailed route (``make route-wcb_slice``, 8 threads) ran its five
passes and stopped with violations left, so the slice is not clean:

=========  ==========  ===============
Pass       Violations  Old outline
=========  ==========  ===============
0          43,576      50,573
1          35,078      44,964
2          38,332      48,548
3          30,511      41,927
4          26,954      (stopped)
=========  ==========  ===============

The violations lie in the dense logic above the macro row, at x = 20 to 50 um
and y = 50 to 90 um (21,700 of 26,071 in the router's report), where the
guide map showed twice the wire of the rest. The most common are end-of-line
keep-out on M4 (3,579) and M3 (2,952), and shorts on M2 (3,564) and M3
(2,792). The macro row is nearly clean.

The finish stage (fill, extraction) then read, on that unclean route::

    final slow: setup WNS -79.7 TNS -3633.1, hold WNS 5.4 TNS 0.0 (ps)
    final fast: setup WNS 203.4 TNS 0.0, hold WNS 11.0 TNS 0.0 (ps)

Clock insertion at SS is 205.9 to 344.1 ps (138.2 ps of skew at the
registers).

Macro channels, planned against routed
--------------------------------------

``flow/lib/channel_report.py`` counted the nets that cross each channel's
mouth (y = 28.288 um) on M3 and M5 in the routed DEF, against the 246
usable tracks planned for each 6.48 um channel from its density of 208 nets,
and the router's violations inside each channel:

=======  ======================  ===  ===  =====  ============  ==========
Channel  Macro                   M3   M5   Total  Against plan  Violations
=======  ======================  ===  ===  =====  ============  ==========
0        ``data_macro[0]``       152  59   210    -36           0
1        ``data_macro[1]``       147  81   226    -20           0
2        ``data_macro[2]``       155  98   252    +6            33
3        ``data_macro[3]``       172  119  290    +44           253
4        ``u_valid`` (east end)  183  88   270    +24           0
=======  ======================  ===  ===  =====  ============  ==========

Channels 2 and 3 carry more than their macros' 208 nets because the drain
buffer's read data of the neighbouring macros passes through them, which the
plan's sizing does not count; only they have violations. Channel 4 opens
into the drain logic and is wider than the others.

Not done
--------

The route is not clean, so this database is the best routed one and not a
signed-off one. Routability-driven global placement did not inflate the
cells of the dense region (its log shows no routability passes), and no
density limit was put on that region; both are the next attempts. The
channels' extra read-data nets are not counted in their sizing.
