Slice: the band above the macro row, and the ways round the macros tried
========================================================================

This session's runs, each in a build folder of its own. Every slice run
starts from s8f (record 26: the valid macro at the row's west end, slew
repair at global route, main's flow of 8c8b478), whose global route
database (``5_1_grt.odb``) was kept from the last session. Thread counts are
given per run; the detailed router gave the same figures pass by pass at 8
and at 15 threads (s8f, passes 0 to 11).

The valid macro at the west end, routed
---------------------------------------

s8f's detailed route (route stage of 8c8b478) ran first on 8 threads and
was stopped after pass 11 to free the cores for the trunk trial below; it
was then run again from its global route on 15 threads, as committed.
The 20 passes took 1 h 52 min (peak 16.0 GB)::

    pass     0      1      2     3     4     5     6     7     8     9   10   11
    s8f  24886  13457  15179  6582  4028  3081  2473  1870  1585  1187  691  483

    pass    12     13     14    15    16    17    18    19    20
    s8f    374    331    314   278   254   304   235   222   200

It stopped at 200 violations after pass 20, against record 24's 202:

=====================================  ==========  =====
Zone                                   Record 24   s8f
=====================================  ==========  =====
macro row (y < 29.4 um)                112         102
logic's middle                         89          98
=====================================  ==========  =====

The row's 102 are 90 M4 shorts and 12 M4 spacing and end-of-line faults,
at the macros' edges (x = 15, 30, 45, 60 and 68 um), on 49 nets: the
nets whose guides cross a macro (below), led by the drain outputs'
repeater nets (``net3163`` 6, ``net3141`` 4), data_macro[2]'s read data
(``rd_data[11]``, ``[12]``, ``[48]``), the shared address nets
(``net800``, ``net809`` and ``net821`` among them) and five clock nets. The middle's 98
lie at x = 30 to 40 um, y = 50 to 80 um (76 of them): M3 spacing 35, M1
spacing 15, M2 end-of-line 12, M2 shorts 9. Moving the valid macro to the
west end took u_valid's channel and the drain outputs across u_valid out
of the row, but the row's count barely moved: the drain outputs now cross
data_macro[3] instead. The route stage's resume round then ran from this
database (below).

The resume round (passes 0 to 16 in a session of its own, 15 threads,
38 min, peak 16.1 GB)::

    250 250 250 193 184 178 173 165 158 154 148 129 109 102 97 96 96

left 96 violations: 83 in the macro row (80 M4 shorts) on 42 nets, and
13 in the logic's middle, against record 24's round, which left 85 and 4.
The slice's route is no cleaner with the valid macro at the west end.
The resumed route's layout is in ``runs/wcb_slice_routed_s8f.png``, drawn
from its ``5_route.odb`` by ``write_layout_image`` (``flow/lib/layout_image.py``):
the band above the macro row is its densest part.

Where the macro row's crossings come from
-----------------------------------------

On s8f's repaired global route 60 nets have guides on M2 to M4 over a
macro's interior (a census of the database's guides, beyond each macro's M4
pin strip): 14 drain outputs (an inverter or repeater above data_macro[1]
and [2] to a port buffer low in the east bay), 10 read data nets to drain
buffer bits in another bay or far east above the row, 12 address nets
shared by two macros, 16 write, match, scan and control nets with pins in
two bays, 2 port nets in the east bay that the route took round through
data_macro[3], and 6 clock nets (level-1 nets of the gated clocks, whose
sinks lie in several bays).

The route takes them across because the band just above the row is full.
Counting the guides' M4 segments per gcell (long guides only, so pin
access is left out) against the 10.1 tracks per gcell that M4 offers after
its 15% reserve, the band from the row's top to y = 36 um reads 6.5 to 10
between x = 18 and 60 um and 8.5 to 11 at x = 60 to 72 um, over
data_macro[3], where every east-going net passes; over the east bay (x 72
to 89 um) it reads 3.6 to 8.6. Of the 435 nets with M4 guides in that band between
x = 40 and 66 um, 209 are drain outputs (an inverter by its drain register
above the west macros to its port buffer in the east bay, since the drain
data's 256 pins lie on the east edge below the row's top), 74 are read
data, 53 write data and 72 others; the 60 crossing nets are about a
seventh of that traffic.

Four ways round, none kept
--------------------------

Each was judged on s8f's global route unless said otherwise.

=====  ================================================  ======================================
Trial  Change                                            Result
=====  ================================================  ======================================
w      a buffer at the bay's mouth on each signal net    54, 18 and 16 buffers in three rounds
       that crosses, the global route run again after    of a full global route; 30 nets still
       each round (4 threads)                            crossed (6 clocks), 10 of them other
                                                         drain outputs that the new route had
                                                         moved into the macros; on s9a's
                                                         placement the overflow rose from 1,563
                                                         to 4,745
c      the CUGR global router (``-use_cugr``) in place   257 nets across a macro against 60
       of FastRoute on the same database (4 threads)
t      trunk guides: each crossing net's guides          see below: worse than the plain route
       replaced by a channel route's topology, a
       6 um trunk on M4 above the row and a branch on
       M3 and M5 to each pin, kept in the pin's bay
v      the global route's M4 reserve 0.15 -> 0.10, and   first global route 336 and 303 units
       M2 0.30 -> 0.25 beside it (4 threads each, from   against 333: the derated capacity rose
       s8f's clock tree)                                 by 0.1% and 1.6% only
=====  ================================================  ======================================

The trunk guides (trial t, branch s9, ``flow/wcb_slice/guides.tcl`` there)
were run twice. Resumed from record 24's routed slice (89 violations after
its resume round, 53 crossing nets, their wires taken off), on 7 threads,
the round stopped in its pass 2 with DRT-1231 (``match_data[64]``'s
register lost its access point), ran again with that net's wires taken off
too, and fell only slowly, to 1,389 at pass 11, where it was stopped::

    4017 2520 2199 1919 1712 1640 1588 1567 1562 1518 1446 1389

From s8f's global route with the trunks in place of the 60 nets' guides
(s9f, 8 threads) it ran behind the plain route at every pass and was
stopped after pass 11::

    pass     0      1      2     3     4     5     6     7     8     9    10   11
    s9f  24597  14865  16585  7188  4486  3484  3124  2578  2152  1806  1151  924
    s8f  24886  13457  15179  6582  4028  3081  2473  1870  1585  1187   691  483

A trunk in the full band only moves the shortage from the macros' edges
into the band. None of the four is kept on main.

The drain data's pins above the row, with the valid macro first
---------------------------------------------------------------

The pin plan of record 25 (s7a: the drain data's 256 pins between the
row's top and the clock, the other south pins below the row) on s8f's
floorplan (s9a, 7 threads, from the floorplan): the first global route
overflowed by 1,519 units against s8f's 333, and the repaired one by
1,563 (1,000 over the macros; 559 elsewhere, 492 of it vertical; by 10 um
square the most at x 60 to 89 um, y 0 to 30 um). The cause was not traced.
With the valid macro at the west end the low pins' ``dr_mask``, formed
from u_valid's read data, comes from the far end of the row, and record
25 saw the east bay, emptied of the drain data's port buffers, take other
macros' write register bits; either would load the east bay. Not kept.

Holding each macro's write register bits (the flop and inverter behind
each pin of the macro's write data and mask that reach that macro alone:
257 cells for u_valid, 144 per data macro) in its bay by an inclusive
region, with the same pin plan (s9b, 3 threads): global placement diverged
(GPL-0305) twice, its regions' overflow growing until it did: with the east
bay among the regions, the east bay's from 4.4 to 39.8 over iterations 460
to 490; without it, the channels' from about 1 to 20 over iterations 490
to 530. The channels are 4.3 um wide and held to 50% by their
partial blockages, so u_valid's bits alone (52 um2) fill its channel's
share. Not kept; a fence needs the channels' blockage and the bits'
placement worked out together.

The route stage's retry
-----------------------

The trunk trial's DRT-1231 is the trap that ``signoff help closing``
describes for ECO routes (section *asap7, at 20,000 cells and more*). ``flow/wcb_slice/route.tcl`` now catches it in
every round: it takes the named pin's net's wires off, saves the database
as the round read it, and runs the round again from there, at most five
times. The retry was exercised once (the resumed trunk trial above, which
then passed its pass 2). s8f's route above ran with the route stage of
8c8b478, which had no retry, and did not stop.

Next
----

The drain data's east-going wires are what fills the band; the pins'
height sets where they run. The next floorplan to try keeps the drain
outputs out of the bottom band without sending u_valid's ``dr_mask`` and
the write registers across the row: the drain data's pins above the row
with the byte-valid macro back at the east end beside its ``dr_mask``
pins (s7a's floorplan, which record 26 resumed to 187 with most left in
the logic's middle), or the drain data spread over the east edge's whole
height.
