ECO revision: the slice's edit and database
===========================================

The ECO stage turns the base slice's final database into the ECO
revision's. No signed-off base exists yet, so it ran on the best routed
one: the slice rebuilt at c8a6f9b (record 14), which ends with 289 routing
violations, -111.6 ps of setup at SS and -13.5 ps of hold at FF, and is not
signed off. Its build folder was copied unchanged into this run's, with the
top of record 18 beside it. The patched slice came from ``make synth-eco``
(25,138 cells, 4,047 flops, as in record 17). The OpenROAD stages ran on 3
threads with the scripts of 4be1dc4 (edit and global route) and of this
record's last commit (route step).

Finding the edit
----------------

``eco/find_patch.py`` reads the base's ``6_final.v`` and the patched
``1_synth.v`` and cuts both at their registers, clock gates, macros and
ports, whose names match, into two combinational netlists with 4,801 inputs
and 5,112 outputs each. ABC's ``cec`` compares them. A first try with Yosys'
``equiv_simple`` had proved 2,473 of the 5,112 outputs after 30 minutes and
was stopped, while ``cec`` takes seconds.

The script then finds, for every register, the outputs that its fan-out
reaches in each netlist. Only one register differs, and it reaches fewer in
the patched netlist, so the revision drops part of its use. Each load of it
whose fan-out reaches beyond the patched netlist's reach is tied to the
value that the patched logic assumes. A load is moved onto another input of
its own cell where the cell's function allows it (``x | x = x | 0``), and a
cell whose output also feeds the close terms, which keep the register, is
copied as ``eco_copy_*`` to take the edit. The result is checked by ``cec``
again::

    find_patch: base against patched netlist: Networks are NOT EQUIVALENT.  Time =     0.82 sec
    find_patch: 1 registers reach fewer compare points in the patched netlist, 0 reach more
      snoop_expired$_SDFF_PN1_: 218 points in the base, 36 patched
    find_patch: snoop_expired$_SDFF_PN1_: 32 loads reach beyond the patched logic
    find_patch: loads tied to 1: 9 new cells, 32 pins moved: Networks are NOT EQUIVALENT.  Time =     0.33 sec
    find_patch: loads tied to 0: 4 new cells, 32 pins moved: Networks are equivalent.  Time =     9.65 sec
    PASS find_patch: the edited base netlist is equivalent to the patched netlist

The edit moves 32 loads, as many as the slice has entries. 28 of them move
onto the other input of the same OR pair in their own cell (26 are the
``A2`` pin of an OAI22, moved onto its ``A1``). Four move to the copies (two
NAND2 and two NOR2 with both inputs on one net). One buffer of ``snoop_expired``'s tree then drives nothing. It stays,
since [frozen] placement counts a removed cell. ``make
check-eco-patch-cases`` runs the script with the revisions swapped, and it
fails with ``FAIL the change is not a removed dependency``, as it must.

Placement and global route
--------------------------

``eco/slice.tcl`` applies the edit to ``build/wcb_slice/6_final.odb``. It
checks each pin's old net before moving it, and places each new cell on a
run of fillers in the ECO room nearest the room's middle, with every other
cell locked::

    eco: room 23.296 33.688 44.896 38.008 um
    eco: 4 cells added, 32 pins moved
    eco: 12 fillers taken out of the room
    max displacement            0.0 u
    eco: 45 nets rerouted
    [INFO DPL-0001] Placed 0 filler instances.

The wires of the 45 nets that gained or lost a pin are taken off, and
``global_route -end_incremental`` gives them guides. The database is saved
as ``6_1_eco.odb``.

Detailed route
--------------

``eco/route.tcl`` routes that database in detail, with the DRT-1231 retry of
the repair stages. It did not finish. Run with 20 passes, its pass 0 had
covered 20% in four minutes, and the base's late passes take 12 minutes
each, so it was restarted with 2 passes. Pass 0 then rerouted every net of
the slice from its guides, not only the 45::

    Completing 30% with 1863 violations.
    Completing 60% with 3206 violations.
        elapsed time = 00:11:17, memory = 12790.12 (MB).
    [ERROR DRT-1231] Pin u_lines.tag_q\[812\]$_DFFE_PP_/SE does not have access point
    eco: route attempt 1 stopped at u_lines.tag_q\[812\]$_DFFE_PP_/SE, net net283 rerouted too

The second attempt was stopped at the start, because the run may take at
most 10 GB beside the other builds on this machine. A probe in a scratch
folder cleared the guides of every routed net, so that only 114 nets kept
guides (the 45 and the base's nets without wires). Track assignment then
took 2,699 wires in place of 162,005, but pass 0 still grew by about 1 GB
every 30 s (9.1 GB at 20%) and was stopped.

The route step now holds the other nets' wires instead. It writes the
edited database as DEF, and ``eco/hold_nets.py`` turns every routed net
into special wiring (each segment and patch a rectangle, each via kept), so
that global and detailed route take only the 113 nets without wires. A
third session splices their routing back into the first DEF and reads it
as ``6_final``. Held so, the route stayed within memory in pass 0 but found
far more violations than the 45 nets can explain::

    hold_nets: 29027 nets held as special wiring, 114 left to the router
    [INFO DRT-0199]   Number of violations = 5321.
    [INFO DRT-0267] cpu time = 00:15:50, elapsed time = 00:08:04, memory = 7447.76 (MB), peak = 7831.79 (MB)

Pass 1 passed 9 GB after two minutes and was stopped. Pass 0 alone was
then run once more to get the router's report. Of its 5,321 violations,
4,647 lie between a routed net and a held one, and 2,775 are shorts, spread
over 106 of the routed nets at 100 to 200 each. The router therefore laid
the new wires over the held wiring, and whether it would have cleared them
in later passes was not seen. The held nets' special wiring is the first
suspect. Note also that 113 nets had no wires in ``6_1_eco``, against 45
that the edit unrouted and none in the base: 68 more lost their wires in the
edit's session, which was not traced further.

Checks
------

``signoff run signoff/wcb_slice_eco.toml --only frozen,equiv --out
build/signoff/eco_probe -D stage=6_1_eco`` judged the edited database::

    PASS  equiv        6 of 6 items passed, 53 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2]
    PASS  frozen       6 of 6 items passed, 83 s

Its first run failed frozen on the configuration: ``1 frozen.except names
that match no change: eco_*``. Added cells are no change of what the table
keeps, so the except list went. Two pending rows had lost the space after
their key, which stopped sign-off with an error, and were mended.

=================================  ======================  ==========================================
Check                              Database                Result
=================================  ======================  ==========================================
``find_patch.py`` (ABC ``cec``)    edited ``6_final.v``    equivalent to the patched netlist
sign-off equiv                     ``6_1_eco``             pass
sign-off frozen                    ``6_1_eco``             pass: 4 added, 0 moved, resized, removed
``eco/count_cells.py``             probe report            ``PASS ECO cells: 4 ... within 400``
``make check-floorplan-eco``       base, ``6_1_eco``       4 fail, as on the base's ``6_final``
``make check-scan-wcb_slice``      ``6_1_eco``             ``PASS 3 of 3 chains shift as reported``
``eco/top.tcl``                    base top                outline and 884 pin shapes equal
sign-off frozen of the top         ``build/wcb_eco``       error, see below
=================================  ======================  ==========================================

The floorplan check reads the base's floorplan and placement and the rooms
of the later databases. Its fails are the base's: the ECO room has 22.4 um2
free on the base's ``6_final`` and on ``6_1_eco`` (at least 28.0), and its
leaf ``clknet_leaf_143_core_clk_regs`` has 16 sinks (at most 13). The
c8a6f9b base predates the room's hard blockage (record 15). Chains,
scan enable and pins pass, and the ECO adds no flop, so the base's chain
report stands for the ECO slice.

The top stage reads the frozen top, holds the ECO slice's abstract to the
master that the top was routed with, and writes the top again. Its
database and DEF equal the base's byte for byte. Sign-off's frozen check of
the ECO top then stops with ``error run: frozen.start is the final layout
itself``, which stands as a tool row in signoff/pending. The abstract came
from ``flow/wcb_slice/views.tcl`` on ``6_1_eco``, whose timing models rest
on placement parasitics and are estimates, used here for nothing else.

==============================  ======================  =====================
Slice                           base (c8a6f9b)          ECO
==============================  ======================  =====================
cells (logic, flops, macros)    28,396                  28,400
flops                           4,047                   4,047
cells added, moved, resized     --                      4, 0, 0
routing violations              289                     45 nets not routed
setup SS / hold FF (ps)         -111.6 / -13.5          not timed
==============================  ======================  =====================

Not run
-------

The ECO slice's detailed route, its routed ``6_final``, its GDS, its routed
views and its timing were not produced, nor the ECO top's GDS, which needs
the slice's GDS. Sign-off checks other than frozen and equiv were not run on
either ECO configuration. ``make eco-slice`` and ``make eco-top`` run every
step, and on this base they stop in the detailed route.
