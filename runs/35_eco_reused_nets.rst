ECO revision: reused nets and straight guides
=============================================

The ECO stage of record 19 takes the merge-allowed terms of the 32 entries
off ``snoop_expired``. Run E1 of record 32 applied it to run B2's slice and
routed the ECO's nets with no violation on them, but setup fell from +28.0
to -91.2 ps at SS. This record reads E1's paths, changes where the edit
puts the loads that it moves, and routes the ECO again on R1c's final
slice (record 32), the best routed base: 0 route violations, setup
+29.4 ps at SS, hold +0.28 ps at FF, not signed off. Every run here copied
R1c's folder into ``/var/cache/wcb-build-s14e`` and ran the patch, edit
and route stages directly on it, at 4 threads.

E1's paths
----------

The edit finds 28 of the 32 loads a pin of their own cell to move to. The
other four sit on NAND2 and NOR2 gates whose outputs also feed the close
terms, which keep ``snoop_expired``, so the edit copied each gate as
``eco_copy_*`` for the merge loads and placed the copies in the ECO room
above the middle macro (x 23.3 to 44.9, y 45.8 to 50.1 um). Every one of
them took the same trip, read from E1's routed database:

==========  =================================  ============  =============  ==========  =========
Copy        Input and its driver at (um)       Copy at (um)  Load at (um)   Copy delay  Load slew
==========  =================================  ============  =============  ==========  =========
eco_copy_0  _22122_, INVx1 at (68.5, 87.8)     (34.0, 48.6)  (50.4, 84.5)   275.5 ps    324.7 ps
eco_copy_1  _22337_, INVx1 at (66.9, 87.5)     (34.3, 48.6)  (51.2, 87.5)   289.5 ps    370.0 ps
eco_copy_2  _00382_, SDFHx1 at (68.4, 104.8)   (34.2, 48.9)  (25.5, 100.2)  255.3 ps    341.8 ps
eco_copy_3  _00326_, SDFHx1 at (69.5, 73.4)    (33.4, 48.6)  (17.0, 72.9)   254.3 ps    269.6 ps
==========  =================================  ============  =============  ==========  =========

The drivers and loads sit 25 to 55 um north of the room, so each copy's
input and output nets took 174 to 266 um of wire, about half of it on M2
and M3 (``_00382_``:
19.7 um on M2, 39.0 on M3, 25.6 on M4, 45.3 on M5; ``eco_copy_2_net``:
33.0, 40.7, 15.1, 47.3). The x1 drivers at both ends saw 17 to 31 fF::

     7   31.0  403.0  202.5  484.0 ^ u_lines.pending_q[24]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1   26.3  341.8  255.3  739.2 v eco_copy_2/Y (NOR2x1_ASAP7_75t_SL)
     1    1.0   87.1  132.5  871.7 ^ _25499_/Y (AOI21x1_ASAP7_75t_R)

No place inside the room mends this: its nearest corner is still 48 um
or more from every driver. The copies are not needed, though. With its
``snoop_expired`` input tied, each one only inverts its other input, and
the base already carries that value next to the old gate: the flop's own
QN where the input is an inverter of it (``_22122_`` and ``_22337_``), or
the output of an inverter that the input drives (``_29674_`` on
``_00382_``, ``_29999_`` on ``_00326_``).

The fix: loads moved onto nets of the base
------------------------------------------

``eco/find_patch.py`` now checks, before it copies a gate, whether the
copy would only pass on one of its inputs or its inverse, and if the base
has a net with that value (the input itself, the input of the inverter
that drives it, or the output of an inverter that it drives) it moves the
loads there and adds no cell. ABC's ``cec`` still judges the whole edit::

    find_patch: _23589_: its 1 loads beyond the patched logic go to _00408_, which carries ~_22122_
    find_patch: _23803_: its 1 loads beyond the patched logic go to _00374_, which carries ~_22337_
    find_patch: _25498_: its 1 loads beyond the patched logic go to _09618_, which carries ~_00382_
    find_patch: _24521_: its 1 loads beyond the patched logic go to _09943_, which carries ~_00326_
    find_patch: loads tied to 0: 0 new cells, 32 pins moved: Networks are equivalent.  Time =     3.38 sec
    PASS find_patch: the edited base netlist is equivalent to the patched netlist

A copy of the script that takes the inverter's output net in place of its
input, the wrong polarity, failed as it must (``loads tied to 0: 0 new
cells, 32 pins moved: Networks are NOT EQUIVALENT``, then ``FAIL no
reconnection makes the base equal to the patched netlist``).
``make check-eco-patch-cases`` still fails with the revisions swapped.
Where a copy is still needed, ``eco/slice.tcl`` now places it at the end
of the room nearest the cells that it connects to. On E1's edit with its
four copies that put them at x 43.6 to 44.5 um in place of 33.4 to
34.3 um (edit stage only, not routed).

Run A (74aa7d1's patch and edit, 273a4fd's route) moved the 32 pins and
added nothing. The route took 42 nets::

    pass     0    1    2   3   4  5  6  7  10  11  12
    A     1437  181  100  25  25  2  2  2   2   1   0

Setup came back to -26.7 ps at SS (the worst 60 endpoints from -26.7 to
-14.8 ps), on the path through the load that moved to ``_09943_``, while
the paths through the other three moved loads kept 223 to 367 ps::

     5    5.1   64.2   90.4  374.7 v u_lines.pending_q[10]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     4   32.5  519.8  208.1  582.7 ^ _29999_/Y (INVx1_ASAP7_75t_R)
     1    1.7  122.7  214.0  796.7 v _24523_/Y (NOR2x1_ASAP7_75t_R)

The driver is beside the old one and the load stayed, yet ``_09943_`` took
140 um of wire for a load 52 um west (37.5 um on M2, 45.2 on M3, 39.8 on
M4, 18.0 on M5), where the base's ``_23051_`` had run straight along the
row on M4 (43.9 um, with 10.6 on M2). The detour is the global route's.
Its guides for ``_09943_`` covered 301 gcells against 103 for a star from
the driver, going south to y 51 um, west above the ECO room and back
north. The incremental global route reroutes the ECO's nets against the
base's usage, and in the base 57 of the row's 92 gcells between the two
pins have no M4 room left, 21 of them none on M2 either. ``_09618_`` (``_29674_``'s net) went 64 um for 45, 40 um of it
on M2, but with 223 ps of slack.

The fix: straight guides for detoured nets
------------------------------------------

``eco/route.tcl`` now compares each ECO net's guides, after the global
route, with a star from its driver in gcells. A net whose guides cover more
than twice the star's gcells gets new guides: from its driver to each load
the L that has the more global route room, with runs on M2 and M4 across
and on M3 and M5 up, and via guides from M1 to M5 at its pins and corner.
The detailed router then finds the tracks that the replaced wire left. An
L that would cross a macro leaves the net's guides as they were. On run
A's global route, which the stage gives again exactly, three nets were
straightened: ``_09943_`` (301 gcells against 103, then 98),
``_23181_`` (118 against 50) and ``net2796`` (184 against 70). The guide
for ``_09943_``'s far load is the row at y 73.0 to 73.5 um, the one that
``_23051_`` used.

Run B took run A's edited database through this record's route stage::

    pass     0    1    2   3   4  5  7  10  11  17  19  20
    B     1391  164   83  27  27  6  6   6   4   4   2   2

``_09943_`` now has 56.5 um of wire, 44.1 of it on M4 and 9.4 on M2, and
the path that bound run A has 184.2 ps of slack::

     4   16.3  253.7  134.2  508.9 ^ _29999_/Y (INVx1_ASAP7_75t_R)
     1    1.7   71.5   85.7  594.6 v _24523_/Y (NOR2x1_ASAP7_75t_R)

The paths through the four loads that moved to other nets keep 184.2 to
366.9 ps. Setup and hold are bound by the base's own paths, at the same
slack as in the base: setup +29.4 ps at SS from
``u_drain.candidate_q[17]`` to ``dr_req`` and from ``u_ctrl.short_q[2]``
to ``u_ctrl.holdoff_q[1]``, hold +0.5 ps at FF from ``write_data[27]`` to
``data_macro[0]``. The two violations left are on base nets that the
router moved beside ECO nets (``_00350_``, ``_00362_``, ``_07726_``,
``_22723_`` and ``net4061`` pass there), 5 um south of the ECO room::

    violation type: Metal Spacing
        srcs: net:VDD net:net4477
        bbox = (41.9250, 41.0230) - (41.9400, 41.0570) on Layer M3
    violation type: Short
        srcs: net:_22510_ net:net3458
        bbox = (44.6710, 40.8060) - (44.7710, 40.8240) on Layer M2

Run A routed the same nets there with none left, and B's three
straightened nets lie 15 um or more to the north (y 55.9 to 73.5 um), so
these two look like the router's own churn near the channel mouth rather
than a result of the straight guides, but that was not tested. They must
go before B can be signed off.

Results
-------

All slack is from the stage's own extraction, on both corners' views.

============================  ==============  ==========  =========  ==============
Figure                        E1 (B2's base)  R1c's base  A          B
============================  ==============  ==========  =========  ==============
cells added, moved, resized   4, 0, 0         --          0, 0, 0    0, 0, 0
pins moved                    32              --          32         32
ECO nets routed               46              --          42         42
route violations at the end   7 (no ECO net)  0           0          2 (no ECO net)
setup at SS (ps)              -91.2           +29.4       -26.7      +29.4
setup TNS at SS (ps)          -11,697.0       0           -1,848.5   0
hold at FF (ps)               -2.9            +0.3        +0.7       +0.5
hold at SS (ps)               +20.6           +25.3       +25.4      +25.5
route stage, wall clock       73 min          --          46 min     71 min
============================  ==============  ==========  =========  ==============

The route stage peaked at 13.5 GB (A) and 16.1 GB (B). B's longer time is
the machine's load, since two other routes ran beside it.

Sign-off
--------

``signoff run signoff/wcb_slice_eco.toml --only frozen,equiv,routing,slack``
(signoff 1.6d) on run B's database, with R1c's final slice as the frozen
start::

    FAIL  equiv        6 of 7 items passed, 66 s
            fail pending/*: nothing fails under the pending row wcb_slice_eco:equiv: remove the row
    FAIL  frozen       6 of 7 items passed, 108 s
    FAIL  slack        36 of 37 items passed, 115 s
    OPEN  routing      4 of 7 items passed, 288 s
            fail shorts: 1 shorts: _22510_ to net3458 on M2 at 44.721 40.815 um
    figures: wire_length_um=3.7195e+05 period_ns=1.0667 setup_slack_ns=0.029428 hold_slack_ns=0.00053

Equiv, frozen and slack passed every item of their own and failed only on
their pending rows, which are now removed. Routing is open on the two
violations above. ``eco/count_cells.py`` on the report reads 0 cells
added, moved or resized (``PASS ECO cells: 0 added, moved or resized,
within 400 per slice``).

Not run
-------

No GDS, views or top were made from either run, and no sign-off check
other than the four above was run on them. The two violations of run B
were not cleared, nor was it tried whether a second route of the same
database leaves them, as run A's did. The straightening was not run on E1's
stand-in base. The base is R1c's, which is not
signed off, so these figures stand until the ECO runs on the base from the
full committed flow.
