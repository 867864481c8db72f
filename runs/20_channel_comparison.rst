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

The raised row
--------------

Since the row was raised (run record *Slice: the macro row raised above a
drain band*), each channel has two mouths, the north one at its macro's top
and the south one at its macro's foot, over the drain band. The comparison
now takes each channel's foot and top from its own macro, since a trial
raises the valid macro alone by 3.84 um, and it counts each net at the
mouth that its routed wires use:

- A vertical wire of the net across the channel's top within the bay (the
  macro and its channel) puts it at the north mouth, and one across the
  foot at the south mouth. A net with both spans the channel from the foot
  to the top.
- In the last channel, whose east side no macro closes, a horizontal wire
  across the east bound puts the net on that side.
- A net with none of these wires ends on cells placed in the channel. It is
  counted at the mouth on the side of its other terminals, above or below
  its pins, or at both when it has terminals on both sides.

A north net then spans from its lowest pin to the top, a south net from the
foot to its highest pin, and a net that leaves east covers its pins only.
Since a net that ends in the channel is given the whole way to its mouth, d
is an upper bound, and d (ends) is the density with those nets taken only
to their last terminal. The straps b are counted 0.5 um inside each mouth,
and d + b is the largest sum of spans and blocked tracks over the
cross-sections where a span starts or ends. Overflow and violations are
placed in a bay by its own macro's foot and top.

The figures come from the routed slice of run s10i (the raised row's flow at
43f55ca, with one cut per via at the straps), with fill and before any
repair after the route: ``6_final.odb``, ``6_final.def`` and the route's
congestion and violation reports in ``/var/cache/wcb-build-s11a/wcb_slice``.
Its detailed route left 16 violations. The script read::

    channel_compare: 16 violations, 12 of them in the macro row; 181 units of overflow, 45 of them in the macro row
    channel_compare: below the macro row lie 321 M2 and 258 M4 tracks

=======  ==================  =====  =====  ====  ====  ======  ===  ======  =======  =======  =====  ======  ========  ==========
Channel  Macro               North  South  Both  East  Ending  d    d       b north  b south  d + b  Usable  Overflow  Violations
                                                       inside       (ends)                                   in the    in the
                                                                                                             channel   channel
=======  ==================  =====  =====  ====  ====  ======  ===  ======  =======  =======  =====  ======  ========  ==========
0        ``data_macro[0]``   68     102    5     0     86      107  65      14       14       121    247     0         0
1        ``data_macro[1]``   49     121    5     0     64      126  80      8        8        134    247     0         0
2        ``data_macro[2]``   44     129    2     0     52      131  94      14       14       145    247     0         0
3        ``data_macro[3]``   55     112    8     0     33      120  94      8        8        128    247     1         0
4        ``u_valid``         36     153    0     17    132     153  42      11       11       164    246     12        0
=======  ==================  =====  =====  ====  ====  ======  ===  ======  =======  =======  =====  ======  ========  ==========

"Ending inside" counts the nets among north, south and both that were
placed by their terminals. The same script before this change read the same
database as follows. All five macros have their foot at 12.384 um there, so
the zones and their overflow and violation counts did not change, but the
old script also summed the band below the row into the row's overflow (91
units against 45).

=======  ==========  =========  ==========  =========
Channel  d, every    d, mouth   d + b,      d + b,
         net north   used       before      after
=======  ==========  =========  ==========  =========
0        175         107        189         121
1        175         126        183         134
2        175         131        189         145
3        175         120        183         128
4        206         153        217         164
=======  ==========  =========  ==========  =========

The row's overflow and violations lie over the macros and below the valid
macro, not in the channels:

===  ==================  ==========  ===========  ==========  ===========
Bay  Macro               Overflow    Overflow     Violations  Violations
                         over the    below the    over the    below the
                         macro       foot         macro       foot
===  ==================  ==========  ===========  ==========  ===========
0    ``data_macro[0]``   0           0            0           0
1    ``data_macro[1]``   0           0            0           0
2    ``data_macro[2]``   0           0            0           0
3    ``data_macro[3]``   0           1            3           0
4    ``u_valid``         32          45           9           0
===  ==================  ==========  ===========  ==========  ===========

Seven of the nine over the valid macro lie on its pin edge (x = 67.43 to
67.98 um), shorts and spacing faults on M3 and M4 between the macro and
nets such as ``net790``, ``read_valid[31]`` and the write gate's first clock
net. The other two belong to one M4 wire of ``net598`` that runs 8.2 um
across the macro at y = 24.72 um, short with the macro and VSS. At
``data_macro[3]`` one is a spacing fault on its back edge (``net138``) and
two belong to an M4 wire of ``net1034`` that runs 7.3 um across it at
y = 16.27 um, short with the macro and VDD.

Where the raised row's plan was wrong
-------------------------------------

The specification expects the read data to leave by the south mouth and the
write data by either, so that at most 128 nets cross one cross-section. The
read data does leave south (64 of 64 nets in channels 0 to 2, 62 and 59 in
channels 3 and 4). But the south mouth also takes 19 to 47 of the 64 write
data nets and about half of the write mask nets (51 of 64 at the valid
macro), since global placement drew store register bits into the band (the
design review's *Raised macro row* table, case F2). The script's pin group lines read, for example::

    channel_compare: channel 2 nets by pin group: raddr_in 6/0/0/0/0, rclk 1/0/0/0/0, rdata_out 0/64/0/0/0, ren_in 1/0/0/0/0, waddr_in 6/0/0/0/0, wdata_in 17/47/0/0/0, wen_in 1/0/0/0/0, wmask_in 12/18/2/0/0

with the nets at the north mouth, the south mouth, both, the east side and
none, in that order. The busiest cross-section is therefore at the foot,
and with the nets that end in the channel taken to their mouth it holds 131
nets in channel 2 and 153 in channel 4, more than the specification's 128.
The plan also kept the old model of a channel with one exit for each net,
but many nets end inside the channel, on drain buffer bits, hold buffers
and the valid macro's read logic placed there: 33 to 86 nets per data macro
and 132 of the valid macro's 206. Taken only to their last terminal, d is 42
to 94, within 128. Either way d + b is 121 to 164 tracks against 246 or 247
usable and 315 or 316 on the M3 and M5 grid, and no violation lies in a
channel. The channels' width is not what limits the raised row's route, and
what is left of it lies over the macros' edges and under the valid macro.

Not checked
-----------

The ECO revision's columns wait for its routed slice. The script takes
gcell and violation centres, so an item on a boundary counts in one bay
only. Which violations lie at the macros' south corners was not counted
by a rule of its own: 99 lie in the strip below the row and 51 within 1 um
of a macro's south corner. The tracks that cell pins take in the channel
rows were not measured, and the usable figure of 38 per um is the plan's.

On the raised row, the wires were read from the DEF only. A net with no
wire at a mouth is given the mouth on its terminals' side, which overstates
d, and a wire that crosses a mouth outside the bay is not counted. Run s11c, which raises the valid macro to 16.224 um, has no routed
database yet (only ``5_1_grt.odb``), so it was not compared. The
per-macro bounds were tried only on a copy of s10i's database with the
valid macro moved up 3.84 um, where the script took channel 4 from 16.224
to 44.224 um. Its routed figures there mean nothing, since the wires were
not moved.

The script fails when an input is missing, when the database does not hold
five macros, when the DEF ends inside its nets, and when a report has a line
it cannot read, ends inside an entry or has text but no entry. Given the violation
report of s10i cut at 1,000 bytes, it stopped with::

    FAIL channel_compare: /var/cache/wcb-build-f6/5_route_drc_cut.rpt line 24: cannot parse 'bbox = (40.2970, 77.0580) - (40.3430, 77.07'

It also stopped on the report cut after a whole line within an entry, on
the DEF cut at 20 MB, on an absent report, and on a copy of the database
without the valid macro (``4 macros, not 5``). A report cut exactly between
two entries cannot be told from a whole one. An empty report counts as no
items, since the router and the global route leave one so when nothing is
left; a report with text but no entry fails. A report lost after it was
opened would read as clean.
