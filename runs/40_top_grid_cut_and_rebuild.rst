Top power grid cut back from the slices, ECO slew buffers, and the rebuild
=========================================================================

This record holds the cause of the top's lvs short of record 39 and the
power grid change that removes it (30895ad), the ECO route's buffering of
nets over the slew limit (4be491d, d2b881d), the top run T5 that was cut
off with its session, and the rebuild of the slice from committed files
(run S5) on a machine without any earlier build folder.

Where T4's short lay
--------------------

Sign-off's lvs on T4's GDS (record 39) found one component joining VDD,
VSS and the top's nets on slice 0's dr_data[111] and slice 5's
dr_data[66]. A KLayout layout-to-netlist extraction of that GDS (a
debugging probe, not a check of the project: about 3 minutes and 1.9 GB
for the top) still merged VDD and VSS into one net with every top signal
wire taken out of the layout, so the join lay in the supply wiring or in
the slices under it, not in the signal route.

The power grid stage adds the core grid's M5 straps at a fixed pitch
over the whole core. pdngen keeps such a strap over a slice wherever it
fits between the slice's own M5 supply pins, since the floorplan stage
gives the top a copy of the slice's abstract without its M5 obstruction
(the top's own signal routes are kept off the slices' M5 by the grid
stage's blockages). In the GDS those straps lay over the slices' own M5
signal wires. The probe counted the top's M5 shapes that overlap slice
M5 shapes other than the slice's supply pins: about 930 to 2,000 on each
of slices 0, 1, 5, 6 and 7, and none on slices 2, 3 and 4, where the
strap pitch puts every core strap on a supply pin. A strap crossing a
slice's VSS pin and one of its signal wires, and a strap of VDD crossing
the same wire, join both supplies through that wire.

Change (30895ad, ``flow/wcb/pdn.tcl``): after pdngen each core grid M5
strap keeps only its parts outside the slices and their halo, and the
M5 vias on the parts taken off go too, unless they land on a slice M5
supply pin of their own net. On the top's floorplan on S4's views this cut 123 straps and
removed 2,562 vias, the IR analysis of the grid found every supply
shape connected, and no top M5 shape was left over a slice outside its
own net's pins. The same commit makes the routed repair keep 10 ps of
setup at SS (``routed_setup_margin``), for the 6 ps by which sign-off
read T4's input path worse than the finish stage.

Top run T5 (cut off)
--------------------

T5 was the committed top flow of 30895ad on S4's views, from the
floorplan stage, at 8 threads. Its global route stage rerouted 195
detoured nets and read setup -39.3 ps at SS after its repair; its
detailed route ended at 0 violations after 11 passes (34 minutes, 17.7 GB
at its peak), and the routed database read setup -32.2 ps at SS and
hold -2.6 ps at FF before the repair stage. The session ended during
the repair stage's reroute (1,425 violations in its detailed route's
first pass), and with it the machine: no database of T5 is kept, and
the figures above are from its logs as read then.

ECO route: nets over the slew limit
-----------------------------------

Trial E's sign-off (record 39) found 17 pins over the slew limit at SS,
on three nets that the edit loads. The ECO route's end
(``eco/route_end.tcl``, 4be491d) now reads the slow corner's slew
violators after the route and its mend rounds. Each such net gets a
BUFx4f on fillers nearest its driver (within 20 um), which takes over
the net's loads more than 15 um from the driver; the fillers are put
back round it, and a second pass of the ECO route routes the changed
nets from that database and only reports what is left. The second pass
must not inherit ``ECO_ROUTED_DB`` (d2b881d): the first try did, read the
mend rounds' database and routed nothing.

On S4's ECO stage (``make`` at 4be491d, 6 threads) the patch search found
the edit with no new cell (32 pins moved, 45 nets without wires); the
ECO route left 1 fault, which its first mend round took to 0; the slice
read setup +13.0 ps at SS and hold +10.7 ps at FF, and the route's end
buffered ``_00407_``, ``_00389_`` and ``_00281_``. The second pass was
running when the session ended, so the buffered ECO slice was not routed.
The filler cells that the buffers replace do not count as cells taken out
of the frozen layout: ``signoff run --only frozen`` on a database with a
filler swapped read PASS with 0 cells removed.

Run S5: the slice from committed files on a new machine
-------------------------------------------------------

This session's machine held no build folder: every database of S4, T4,
T5 and the ECO runs was gone, and the build was started anew in
``/var/cache/wcb-build-s19`` by ``make build/wcb_slice/6_final.gds
build/wcb_slice/views/wcb_slice.lef THREADS=8`` at d2b881d (run S5, the
thread count of S3 and S4). Synthesis gave 25,327 cells, as S3's. The
global route stage read::

    after swap slow: setup WNS 10.1 TNS 0.0, hold WNS 29.6 TNS 0.0 (ps)
    after swap fast: setup WNS 190.3 TNS 0.0, hold WNS 10.4 TNS 0.0 (ps)
    global route: utilization 53.0%

with 293 units of overflow on its last route, where S3's read setup -8.5
ps, hold +8.3 ps at FF, 53.1% and 312. No flow file that the stages to
the global route read changed between S3's ed485fd and d2b881d. A second
run of the stages from the floorplan to the global route on S5's
synthesized netlist, at 8 threads in a folder of its own beside S5's
route (``/var/cache/s19/rep``), gave floorplan, placement and clock tree
databases byte for byte equal to S5's, and a global route database whose
DEF and guides are equal to S5's. So the flow repeats on one machine at
one thread count, and S3's and S5's placement differ for the machine or
its installed tools, which this record does not separate (OpenROAD 26Q2
and Yosys 0.69 are installed here). S5 is therefore a new slice and needs
its own route, repair and sign-off; S4's sign-off stays a result of
5c90849 on the machine it ran on.

S5's detailed route ended its 20 passes at 70 violations (S3: 116)::

    pass     0      1      2     3     4     5     6     7     8    9   10   11   12   13   14   15   16   17  18  19  20
    S5   26358  14423  16371  6347  3674  2492  1954  1627  1299  971  524  406  301  239  235  170  150  163  96  77  70

The passes took 7 to 12 minutes each at 8 threads (07:44 to 11:05). Its
resume round ended at 11::

    pass     0    1    2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
    resume  155  155  155  70  68  68  23  22  22  13  13  11  11  11  11  11  11

The repair stage sized 3 drivers of slew misses, rerouted 23 nets, gave
12 detoured ones straight guides (2,171 to 2,020 um), and its reroute
ended its 20 passes at 109 violations::

    pass   0     1     2     3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18   19   20
    S5   3184  2002  1742  1075  847  710  561  503  435  379  327  262  211  201  201  189  188  194  154  118  109

with::

    repaired slow: setup WNS 23.4 TNS 0.0, hold WNS 34.0 TNS 0.0 (ps)
    repaired fast: setup WNS 233.8 TNS 0.0, hold WNS 10.7 TNS 0.0 (ps)

and no threshold swap. The resume stage had started (14:17) when the
session's time ran out; it was stopped before it wrote a database, so
S5's last complete stage is the repair stage (5_2_repair). The 109 faults
against S3's 41 at the same point are the resume stage's to mend.

A stage cut off part way
------------------------

The route, repair and views stages write their target before their last
step (a route round, the swap session, the second corner), so a stage
cut off there left a database that make took as done. Each such recipe
now leaves a marker holding make's process id while it runs, and when
make next starts, a marker whose make is gone removes its target
(5604535); a scratch folder with one dead and one live marker lost only
the dead one's target. S5 was started before that change, and was
stopped by hand at a stage boundary.

What was not run
----------------

S5's resume and finish stages, its GDS, views and sign-off; the top on
S5's views (the grid change of 30895ad has not reached a routed top);
the ECO slice's second pass and the ECO top; drc at the top.
