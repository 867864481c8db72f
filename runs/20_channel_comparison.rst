Macro channels: planned tracks against the routed slice
=======================================================

The five macro channels of the slice were sized from the track density of
their pin order, as in the reference document *Channel Routing: Tracks and
Doglegs* (sections Principles and Mechanisms, and Applications and
Interdisciplinary Connections). This record compares that plan with the
routed slice. The routed figures come from the rebuild of the committed
flow at c8a6f9b (record 14), whose detailed route stopped after 20 passes
with 289 violations, and from its global route congestion report. They were
read by ``flow/lib/channel_compare.py`` (``make channel-compare``) from
``6_final.odb``, ``6_final.def``, ``logs/5_route_congestion.rpt`` and
``logs/5_route_drc.rpt`` of that run.

Method
------

A channel runs from a macro's pin edge to the back of the next macro, from
the macro row's bottom (y = 0.288 um) to its mouth at the row's top
(y = 28.288 um). The last channel is taken one gap (6.48 um) wide. The
script takes every signal net on the macro's pins at the height of its
lowest pin, and gives it a span from that pin to the mouth, since the plan
has every net leave by the mouth. The density d is the largest number of
spans across one cross-section. The far side of each channel, the next
macro's back edge, has no terminal, so the vertical constraint graph has no
edge and no dogleg is needed. The straps b are the M3 and M5 tracks that
the supply straps block at the cross-section 0.5 um below the mouth, and
d + b is the reference's lower bound on the tracks. The usable figure is
the plan's 38 vertical tracks per um.

The routed side counts, in each channel's box, the routed nets that cross
the mouth on M3 or M5, the global route's overflow and the detailed
router's violations. The ECO revision keeps macros, pins and placement, so
its plan is the base's. Its routed columns are empty because its slice
database does not exist yet. ``make channel-compare
SLICE_DIR=build/wcb_slice_eco`` stops with::

    FAIL channel_compare: build/wcb_slice_eco/6_final.odb is missing

Results
-------

The script read::

    channel_compare: 289 violations, 232 of them in the macro row; 1484 units of overflow, 1239 of them in the macro row
    channel_compare: the strip below the macro row holds 7 M2 and 6 M4 tracks

The macro row is where the route failed: 1,239 of the 1,484 units of
overflow in the report (the log's final figure is 1,489) and 232 of the 289
violations lie in it.

=======  ==================  ===  ==  =====  ======  ==========  =========  ==========  ==========  ==========  ==========
Channel  Macro               d    b   d + b  Usable  Mouth base  Mouth ECO  Overflow    Overflow    Violations  Violations
                                                                            base        ECO         base        ECO
=======  ==================  ===  ==  =====  ======  ==========  =========  ==========  ==========  ==========  ==========
0        ``data_macro[0]``   175  8   183    247     204                    0                       0
1        ``data_macro[1]``   175  8   183    247     200                    0                       4
2        ``data_macro[2]``   175  19  194    247     204                    40                      7
3        ``data_macro[3]``   175  8   183    247     251                    166                     2
4        ``u_valid``         206  8   214    246     216                    1                       1
=======  ==================  ===  ==  =====  ======  ==========  =========  ==========  ==========  ==========  ==========

Most of the row's overflow and violations are not in the channels but over
the macros and in the strip of 0.288 um between the core's south edge and
the row. The script gives each of them to the bay of the macro above it (a
bay is a macro and its channel). A net counts as passing the strip when a
horizontal wire below the row crosses one of the channel's sides.

===  ==================  ==================  ======================  ===================  ======================
Bay  Macro               Overflow over the   Violations over the     Violations in the    Nets through the strip
                         macro               macro                   strip
===  ==================  ==================  ======================  ===================  ======================
0    ``data_macro[0]``   0                   0                       0                    8
1    ``data_macro[1]``   85                  8                       2                    21
2    ``data_macro[2]``   196                 17                      22                   45
3    ``data_macro[3]``   569                 47                      60                   39
4    ``u_valid``         182                 47                      15                   14
===  ==================  ==================  ======================  ===================  ======================

The report's gcells over the macros have no capacity on M2 and M4, which
the macros block, so each net routed across one counts as overflow::

    violation type: Horizontal congestion
    	srcs: net:_02304_ net:net1119
    	comment: capacity:0 usage:2 overflow:2
    	bbox = (47.3100, 21.6600) - (47.8800, 22.2300) on Layer -

and the strip's violations are shorts and spacing faults between nets that
pass under a macro, and between them and the macro's edge::

    violation type: Short
    	srcs: net:data_macro\[3\].u_data.rd_data\[20\] net:data_macro\[3\].u_data.rd_data\[5\]
    	bbox = (59.5030, 0.1800) - (61.0070, 0.1980) on Layer M2

Where the plan was wrong
------------------------

The density of the pin order was not the problem. The plan counted 208
nets per channel, one per macro pin, but the 64 write-mask pins of each
data macro are driven by 32 nets, so d is 175, and 206 at ``u_valid``. With
the straps the lower bound is 183 to 214 tracks against 247 usable, and
the routed mouths carry 200 to 251 nets. Only channel 3 came over the
usable count, and only it has much overflow inside the channel.

The plan was wrong in treating each channel as a channel of its own macro,
with terminals on the macro's edge and one exit at the mouth. The cells
that the plan put in the channels (write register bits, hold buffers and
drain buffer bits) end most of the macro's nets inside the channel: of the
175 nets of ``data_macro[0]`` only 83 cross its mouth, and the mouth is
crossed instead by the nets that feed those cells, with their clocks and
scan. The mouth counts stay close to the plan because that exchange is
roughly one for one. But a cell in one channel whose net reaches a cell in
the next channel turns the pair into a switchbox across a macro, and the
reference's model has no term for it. Such nets run below the row's top,
where the macro blocks M2 to M4 and M5 runs only north and south, so they
can cross only through the strip or by the mouth and back over the row.
In bay 3, drain read gates (``AO32x1``) on the read data of
``data_macro[2]``, placed in channel 2, drive buffers in channel 3 on the
way to the drain output register (nets ``_18048_``, ``_17959_``,
``_18052_``). In bay 4, 19 read
data nets of ``data_macro[3]`` cross channel 4's mouth and 11 pass under
``u_valid`` to their drain buffer bits east of it. The south end of every
channel was also taken as closed. It is open, but the strip holds only 7 M2
and 6 M4 tracks, and 8 to 45 nets per bay went through it.

Placement now keeps the bays apart (``keep_bays``, record 14), which cut
the nets that span two bays from 344 to 24 at placement. That flow has been
taken to global route only, so this comparison has not been made on it.
The strip below the row is left to a change of the floorplan.

Not checked
-----------

The ECO revision's columns wait for its routed slice. The script takes
gcell and violation centres, so an item on a boundary counts in one bay
only. Which violations lie at the macros' south corners was not counted
by a rule of its own: 99 lie in the strip below the row and 51 within 1 um
of a macro's south corner. The tracks that cell pins take in the channel
rows were not measured, and the usable figure of 38 per um is the plan's.
