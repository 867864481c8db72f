Slice: where the routed cell area comes from
============================================

R1c's finished slice (record 32) holds 4,072.9 um2 of standard cells, taps
left out, against 3,136.2 um2 in the synthesized netlist, and with the
macros' 1,146.6 um2 it stands at 54.3% of the 9,611 um2 core against the
specification's 52%. The outline is fixed. This record finds which stage
adds the area and why, and takes three changes at the cause through the
clock tree and global route stages. Every run here starts from the
placement of a fresh run of the committed flow (7be2cc9, build folder
``/var/cache/wcb-build-s14a``, called S below), and each was run at 2
threads in ``/var/cache/wcb-build-s14u``.

What R1c adds
-------------

Sorted by cell and name, R1c's additions are:

===============================  =====  ========  =====================================
Cells                            Count  um2       Put in by
===============================  =====  ========  =====================================
hold buffers (HB4xp67)           2,227  227.3     tree and global route stages
shift hold buffers (HB1xp67)     176    10.3      global route stage, scan mode inputs
``wire*`` repeaters              908    203.0     global route stage, ``repair_design``
``load_slew*`` buffers           339    73.8      placement and global route stages
clock tree                       343    62.2      tree stage
port buffers                     779    56.9      placement, ``buffer_ports``
===============================  =====  ========  =====================================

S reproduces R1c closely: at its global route it has 891 ``wire*`` cells
(196.6 um2), 325 ``load_slew*`` (70.0 um2) and 2,321 hold cells (230.1
um2), and the repair stage adds few. The flow's own utilization figure,
which counts the taps, reads 49.7% placed, 52.0% after the tree and 55.0%
at global route.

Repeaters
---------

Placement parasitics use the kit's mean wire (0.173 fF/um), and the global
route stage uses the capacitance fitted to extraction (0.19 to 0.24 fF/um)
on the routed detours. The first global route of S so reads::

    global route slow: setup WNS -277.4 TNS -51397.4, hold WNS -10.8 TNS -135.8 (ps)

with 738 pins over the 320 ps slew limit, mostly long nets driven by INVx1,
INVx2 and BUFx2. ``repair_design`` then inserted 852 buffers in 456 nets,
540 of them BUFx10 or larger (341 BUFx12f and 129 BUFx16f as repeaters),
151 of their 191 um2. On R1c's routed wires the loads of those repeaters
see 30 to 90 ps of slew, so the size was not needed for the limit. A chain
such as ``write_entry[0]`` is three BUFx12f in a row, each driving 35 to 44
um and two or three loads, which a BUFx4f drives at about 80 ps. Disabling
buffer pruning (``set_opt_config -disable_buffer_pruning``) gave the same
sizes. With BUFx8 to BUFx24 made dont_use for ``repair_design`` only, on
the same global route of S's tree database:

==================================  ==========  ===========
After the first repair              Stock       Up to BUFx6f
==================================  ==========  ===========
buffers inserted                    852         847
their area                          190.7 um2   114.5 um2
pins over slew or load limit        0           0
setup at SS after setup repair      +10.0 ps    +10.3 ps
cells sized up by setup repair      57          54
==================================  ==========  ===========

The global route stage now runs both of its ``repair_design`` calls so
(``repair_design_small_buffers``). The placement stage's 92 BUFx16f on
``scan_en``'s tree (29.5 um2 in R1c, at a 10 ns limit) come from the same
sizing and are left for now.

Hold buffers
------------

Timed with every hold buffer removed from S's global route database (FF,
placement parasitics), the endpoints short of the stage's 15 ps are:

===========================  =========  =========  =====================================
Endpoints                    Under 15   Under 0    Cause
===========================  =========  =========  =====================================
register file inputs         502        418        clocked 45 ps after the write
                                                   registers, with a 50 ps hold time
scan inputs (SI)             1,244      344        neighbours behind different clock
                                                   gates, capture side 17 to 51 ps late
data inputs (D)              402        11         copies from the in to the match and
                                                   from the match to the write registers
===========================  =========  =========  =====================================

The register file's one view is typical and asks 50 ps of hold at every
corner. The tree stage hung each macro beside a leaf, at the end of the
register tree (four levels and two delay buffers), so at FF its clock pin
was reached 42 ps after that of the write register behind the write gate::

       0.1  127.9 ^ write_data[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            177.0   data arrival time
       8.6  170.2 ^ data_macro[1].u_data.u_macro/wclk (fakeregfile_64x64)
      50.0  228.2   library hold time
            -51.2   slack (VIOLATED)

Their inputs had at least 544 ps of setup slack at SS. The chains were
stitched by location in bands five rows high across the slice, so a chain
crossed between gates' branches 355 times on average. Of the 344 scan
inputs under 0 ps, 341 were on such a crossing, and less their clock skew
their slack was about +27 ps on average. Each short endpoint got an
HB4xp67, which gives about 40 ps at FF, against a mean shortfall of 5 to
11 ps.

The flow repairs against FF as sign-off does: with the fast corner alone
loaded, the same database has 2,146 endpoints under 15 ps, against 2,148
with both corners.

Changes
-------

The tree stage now hangs the register files from the net below the clock
pin that feeds the clock gates, through a trunk buffer above the row and a
buffer each (the clock's arrival at their pins at FF fell from 147 to 156
ps to 91 to 101 ps, and their inputs keep at least 451 ps of setup slack
at SS), and
after the tree it restitches each chain gate by gate
(``scan_restitch_by_gate`` in ``flow/scan.tcl``): a chain keeps its flops,
its first and its last flop, each gate's flops follow each other, walked
nearest first. The chains then cross between gates 15 times in all, and
their flop to flop length fell from 10.8 to 8.4 mm.

Runs from S's placement, through the tree and global route stages, each in
a folder of its own (``/var/cache/wcb-build-s14u/t1`` and so on). T1 has
the register files moved, T4 adds the small repeaters, T6 adds the
restitched chains. T2 and T3 freed only HB1xp67 for hold repair. T7 ran
the tree stage of the committed scripts again and matched T6's log line
for line:

====  =========================  ======  =======  ======  ======  ======  ======  ========
Run   Change                     Tree    Global   Setup   Hold    Hold    Slew    Overflow
                                 util.   util.    SS      SS      FF      pins
====  =========================  ======  =======  ======  ======  ======  ======  ========
S     none                       52.0%   55.0%    +11.2   +26.7   +3.3    6       261
T1    register files             51.6%   54.9%    +10.4   +26.1   +7.0    23      150
T2    T1, HB1xp67 only           51.2%   54.7%    +10.1   +18.9   +4.2    37      199
T3    T2, small repeaters        51.2%   53.8%    +10.2   +10.3   +3.6    27      232
T4    T1, small repeaters        51.6%   53.9%    +10.2   +26.8   +2.3    22      132
T6    T4, chains by gate         50.7%   53.2%    +10.1   +36.0   +9.6    38      118
====  =========================  ======  =======  ======  ======  ======  ======  ========

Slack is in ps on global route parasitics at the stage's end. At T6's global
route the standard cells, taps left out, come to 3,884.8 um2 against
4,055.2 for S, 170.4 um2 less, with 1,409 hold cells (134.0 um2) against
2,321 (230.1) and repeaters of 191.4 um2 against 266.6. T6's tree stage
inserted 322 hold buffers where S's inserted 1,556, none of them at a
register file.

T1 alone gains little at global route: the register files need no hold
buffer there, but many buffers that had served a scan input and a macro
input together stayed for the scan input, and its first repair put in 877
repeaters. HB1xp67 alone (T2, T3) left the tree stage's endpoints at its
10 ps margin, and the global route's first hold repair found 1,133
endpoints short again and put in 1,434 more. Against T1 it gained 0.2
points for 1,000 more cells and 3 mm more wire, and is not kept.

Still open
----------

Of T6's hold cells, 450 scan inputs and 450 data inputs are under 15 ps
without them. The data inputs are the store pipeline's copies, 223 from
the match to the write registers and 195 from the in to the match
registers, each capture branch clocked about 30 ps after its launch
branch on average. Ordering the three gates' insertion delays along the pipeline
would take most of them. The scan inputs left are between leaves behind
one gate.

T6 ends its global route with 38 pins over the slew limit on 10 nets, S
with 6 on 2. Most are synthesis BUFx2 drivers with 10 loads, as in earlier
runs; two are flop outputs that also feed a restitched scan input. The
repair stage sizes such drivers on the extracted wires. T6's tree stage
ended at -0.8 ps of setup at SS (S +8.0); its global route stage closed to
+10.1 ps.

Not run: the detailed route, the repair and finish stages, sign-off and
the scan shift simulation on any of these runs, so the finished slice's
utilization and the register files' clock slew at TT (sign-off's 60 ps)
are not known. The placement stage was not rerun. The flow's
``utilization_pct``, which the target check reads, counts the taps
(62.4 um2) and the macros' outlines (1,170.4 um2), so it reads R1c at
55.2% and T6's global route at 53.2%; counted as in the first section,
T6's global route is at 52.4%.
