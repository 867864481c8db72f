Top: rebuilt on the new grid, and its drop at the north edge
============================================================

The top was rebuilt from its floorplan with the flow of a382952 (the grid
of record 16, the slice clock root one row below the trunk, the repair
stage with locked legalization and the DRT-1231 retry), on 4 threads. The
slice's views and GDS are still those of ccf5a02, since no later slice has
routed clean, so this top is not the one that sign-off will judge. It shows
what the new grid and the repair stage do at the top.

Global route
------------

The first global route converged in 11 rounds. After repair, with hold
buffers in, the second stopped the stage with one unit of M4 overflow left
after its 20 rounds, on the north edge beside the ``vst_*`` pins::

    [ERROR GRT-0116] Global routing finished with congestion.
    capacity:24 usage:25 overflow:1, bbox = (372.21, 112.29) - (372.78, 112.86)

The second route now has 50 rounds, and then ended with none::

    global route slow: setup WNS -26.3 TNS -60.7, hold WNS 6.0 TNS 0.0 (ps)
    after repair slow: setup WNS 2.6 TNS 0.0, hold WNS 24.0 TNS 0.0 (ps)
    after repair fast: setup WNS 250.2 TNS 0.0, hold WNS -14.1 TNS -217.9 (ps)

Detailed route and repair
-------------------------

Detailed route converged in 7 passes (1 h 35 min, peak 21.8 GB)::

    13883 1989 1511 57 17 17 0

Extracted, the routed top read -47.0 ps setup (SS) and -54.8 ps hold (FF,
TNS -8,132.8 ps), against -12.2 and -22.2 ps on the old grid (record 18).
The cause of the larger step from global route was not traced. The repair
stage inserted 347 hold buffers and resized 9 cells. Its detailed route
stopped once with DRT-1231 on ``u_drain.skid[3].word_q[248]/SE``, took that
pin's net off too, routed again, and converged in 10 passes (1 h 3 min)::

    repair: route attempt 1 stopped at u_drain.skid\[3\].word_q\[248\]$_DFF_P_/SE, net net6461 rerouted too
    3498 598 507 55 26 23 23 1 1 0
    repaired slow: setup WNS 2.7 TNS 0.0, hold WNS 21.4 TNS 0.0 (ps)
    repaired fast: setup WNS 262.2 TNS 0.0, hold WNS 0.4 TNS 0.0 (ps)

Sign-off, in part
-----------------

``signoff run signoff/wcb.toml --only grid,power,ir,slack,clocks,electrical``
on this top gave::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    OPEN  electrical   7 of 13 items passed
    FAIL  slack        42 of 43 items passed
    OPEN  ir           1 of 2 items passed
    PASS  clocks       16 of 16 items passed

Every setup and hold item of both modes and corners passed (setup +2.7 ps,
hold +0.4 ps); the one failure is the pending row for slack, which now
covers nothing. The clocks pass, port skew included.

IR drop: VDD 0.68%, but VSS 5.27% (36.9 mV) at ``input455`` (394.7, 112.6),
a port buffer in the top's boundary row by the north pins. Moving the slice
clock root out of that row (b144403) removed one load, but no M5 strap
reaches that row's VSS rail there (record 16), so any cell placed in it
drops too. The fix belongs in the grid (a strap or via path onto that rail, or
no cells in the boundary row), not in the placement of single cells.

Slew: 658 pins over 320 ps at SS, the worst 1.761 ns on the ``scan_mode``
net, which runs unbuffered from its west-end pin to the centre (``_30563_``
at x = 433.6 um). ``buffer_ports`` skips inputs under case analysis, and
the top's placement has no ``insert_buffer`` for them, as the slice's has.

Not run
-------

drc, lvs, levels and the flat timing were not run on this top. The top's
lvs needs the machine to itself (record 18), and the slice it holds is not
the one that will be signed off.
Picture: ``wcb_routed_new_grid.png`` in this folder, written by the finish stage of this run.
