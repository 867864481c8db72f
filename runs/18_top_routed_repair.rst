Top: hold repaired on the routed database, and reruns
=====================================================

The top was rebuilt from its clock-tree stage with the flow of this
session: the core reset's removal fix of aae24b0 in the tree stage, a hold
margin of 10 ps at global route in place of 25 ps, and a new stage,
``5_2_repair``, that repairs hold and setup on the routed, extracted top
before fill. Placement came from the rebuild at 07ec839, whose placement
scripts are the same as now. The slice's views are those of ccf5a02. Every
stage ran on 4 threads, the repair stage on 8.

Global route and detailed route
-------------------------------

With 10 ps of hold margin, global route kept its setup::

    global route slow: setup WNS -24.7 TNS -240.2, hold WNS 19.1 TNS 0.0 (ps)
    after repair slow: setup WNS 2.0 TNS 0.0, hold WNS 7.6 TNS 0.0 (ps)
    after repair fast: setup WNS 251.3 TNS 0.0, hold WNS -7.5 TNS -36.6 (ps)

against -30.7 ps setup after repair at 25 ps (07ec839). Detailed routing
converged in 7 passes and 87 minutes, peak 15.9 GB::

    passes 0 to 6: 13129 1766 1321 46 4 4 0

Extracted, the routed top read -12.2 ps setup (SS) and -22.2 ps hold (FF,
203 endpoints, TNS -1,397.8 ps): the hold buffers of global route were
timed without wires, and the routed wires add delay on the launch side
too.

Repair on the routed database
-----------------------------

The stage reads the routed database, times it on a SPEF extracted in a
session of its own, repairs hold (5 ps margin) and setup, legalizes, takes
the wires off every net of a cell that was added, moved or resized, and
routes those nets again (``global_route -start_incremental`` /
``-end_incremental``, then ``detailed_route``). On the first run repair
inserted 203 hold buffers (hold +5.5 ps, setup +9.8 ps after 26 Vt swaps)
and 1,275 nets were unrouted, but the detailed router then stopped in pin
access::

    Error: checkConnectivity break, net fnc_id[0]
    (6,088 such nets, then a segmentation fault)

The stage had extracted in its own session, and extraction drops the
router's patches from the database (the finish stage saves its database
before extracting for that reason). Nets that repair never touched were
then broken where a patch had joined them. Extraction now runs in a child
session on the saved database, and the stage saves its own database before
its last extraction. The same SPEF read back gives the same figures as
before.

The mended stage was rerun on the top at 8 threads (scripts of d24e22a).
Repair gave the same 203 hold buffers and 1,275 unrouted nets, and the
detailed router got through pin access this time. It converged in 7 passes
and 33 minutes (peak 20.2 GB), and the stage then read, extracted::

    passes 0 to 6: 3627 452 342 6 4 4 0
    repaired slow: setup WNS 6.4 TNS 0.0, hold WNS 21.1 TNS 0.0 (ps)
    repaired fast: setup WNS 256.7 TNS 0.0, hold WNS -2.0 TNS -4.4 (ps)

The finish stage gave the same figures. It counted 1,412 of 32,398 centre
cells outside the centre: 1,172 long-wire repeaters, 14 of the slices'
clock tree and 226 others, most of them the 203 hold buffers that this
stage placed beside their endpoints. That is the last top on the slice
views of ccf5a02 and the grid of a79798e.

The same stage on the slice's routed database from the rebuild at c8a6f9b
(289 routing violations left) stopped in setup repair with RSZ-0074 ("Failed
to build tree from global routes ... found route to 1 pins, expected 10"),
since buffering, unbuffering and cloning read global routes that the routed
nets no longer match. With those moves skipped (commits b633b66 and 659157a
of the stage script; the top's run above predates them and used no such
move), repair on the extracted slice read::

    routed slow: setup WNS -111.6 TNS -14206.6, hold WNS 16.5 TNS 0.0 (ps)
    routed fast: setup WNS 188.2 TNS 0.0, hold WNS -13.5 TNS -15.3 (ps)
    Inserted 3 hold buffers (hold FF +8.3 ps)
    final | 0 | 79 | 0 | 0 | 2 | +0.0% | 0.374 | 0.0 | 0.0 | 0 | u_lines.pending_q[8]/D

so 79 resized cells and 2 pin swaps cover the slice's -111.6 ps, before the
resized cells' wires are extracted again. 214 nets were unrouted for the
router; that detailed route had not finished at landing either.

==================================  ===========  ==========  ==========
Top, SS setup / FF hold (ps)        07ec839      this run    note
==================================  ===========  ==========  ==========
global route, after repair          -30.7 / -1.0  +2.0 / -7.5  margin 25 / 10 ps
routed, extracted                   --           -12.2 / -22.2
after the repair stage              --           +6.4 / -2.0
==================================  ===========  ==========  ==========

Reruns
------

Global route was said to differ between runs of the same scripts. The
slice's global-route stage was run twice from the same clock-tree database
at 2 threads and once at 4 (the committed rebuild). All three gave the same
figures (setup -84.2 ps and hold -58.2 ps before repair, -23.8 ps and
+1.2 ps after) and byte-identical databases (md5 2558090e...). Placement
at 2 threads gave the same timing as at 4 (WNS -3.3 ps, TNS -10.3 ps) but
not the same database bytes. The differences seen earlier (hold FF -17.3
against +1.3 ps) therefore came from different inputs to the stage, such
as a placement or tree from another commit, not from the stage itself.
The build pins ``THREADS`` on every stage.

The centre's rule
-----------------

Placement moves every top cell with no net to a far slice or to the west
end's ports into the centre once, before legalization, rather than fencing
it. The finish stage now counts such cells outside the centre. On the
routed top of a79798e, 1,063 of 32,027 lie outside it: 1,049 are long-wire
repeaters that repair adds after placement on the side buses, and 14 are
the slices' own clock tree in the north margins. No logic cell left the
centre, so a fence would not change the layout. A fence would also hold
the repeaters and clock buffers, which must sit over the slices.

Not run
-------

Sign-off was not run on this top. The lvs-only runs with ``patience = 3``
on the restreamed a79798e GDS stopped without a verdict or an error in
their log. The kernel log shows why: the LVS process was killed for memory
each time, at 26 GB, 20 GB and, in a third run on this top's GDS, 35 GB
resident, while a detailed route of 12 to 20 GB ran beside it::

    Out of memory: Killed process 7803 (python3) total-vm:35775200kB, anon-rss:34690860kB

The top's LVS therefore needs the 47 GB machine to itself, and has not yet
run so.
