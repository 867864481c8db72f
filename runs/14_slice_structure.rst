Slice structure: macro bays and extracted wire load
===================================================

The slice was rebuilt from floorplan to global route with ``make
grt-wcb_slice`` on 4 threads, in a build folder of its own, and compared
with a rebuild of the committed flow at c8a6f9b, whose detailed route ran
its 20 passes. No detailed route of the changed flow was run, so every
figure of it here is from global route.

Cause
-----

In the committed flow, 1,239 of the 1,484 units of overflow at global
route lie in the macro row, below the macros' top at y = 28.3 um, where
the macros block M2 to M4. In the clock tree database, 344 nets have pins
in two bays of the row (a bay runs from one macro's pin edge to the next
macro's back). The largest groups are the 46 read data nets of
``data_macro[3]`` that reach their drain buffer bits and drain select
gates east of ``u_valid``, and 42 hold buffers in channel 3 that drive
cells there too. The data path of ``data_macro[3]`` (write, match, input,
drain buffer and output bits) was placed at x = 75 to 79 um, below the top
of the row. The clock tree stage's channel rule counts only cells inside a
channel, one gap wide, so it left these cells alone.

Placement now checks every cell below the top of the row. A cell that
drives or reads the pins of one macro goes to that macro's bay, and any
other cell whose nets reach a second bay is lifted just above the channel
mouths. At placement, 513 cells were misfits in the first round and none
in the second, and the nets that span bays fell from 344 to 24 (14 of
them are the macros' shared address nets, which must cross).

The step from global route to extraction comes from the wire load. On the
routed slice of record 09 (ccf5a02), the worst path ``u_ctrl.short_q[2]``
to ``u_ctrl.holdoff_q[1]`` has routed wires close to the global route's
guides and on the same layers (``_34250_``: 110 um routed, of it 39 um on
M4 and 38 um on M5, guides 33 and 28 um there). But extraction gives each
long net about a quarter more capacitance than the kit's layer values.
Over 355 nets of 10 um and more, it gave 1.23 times the layer estimate,
and a fit per layer gave 0.226, 0.187, 0.234 and 0.235 fF/um on M2 to M5
against the kit's 0.185, 0.154, 0.189 and 0.172. The weak drivers of that
path turn this into slew. ``_34250_`` (BUFx2, ten loads) sees 35.1 fF and
a 230 ps slew, and the AOI22x1 after it takes 160.8 ps instead of 61.4 ps.
Read with the placement estimate, the same routed database gives +62.6
ps on this path, against -79.7 ps extracted.

Fix
---

Placement keeps the macro bays apart as above (``keep_bays`` in the slice
settings, called before legalization). Global route sets the fitted
capacitance per layer before it times and repairs, so that repair sizes
long nets for the load that extraction will find. This tightens the
estimate and loosens nothing.

Results
-------

==================================  ======================  =======================
Figure                              committed (c8a6f9b)     changed (this record)
==================================  ======================  =======================
placed WNS (SS)                     -3.3 ps                 -3.2 ps
clock tree setup (SS) / hold (FF)   +3.6 / +10.0 ps         +17.4 / +10.0 ps
cells moved by the channel rule     82 + 42                 6 + 11
first global route overflow         1,479                   1,160
first global route WNS (SS)         -84.2 ps                -177.9 ps (fitted RC)
overflow after repair               1,489                   1,148
of it in the macro row              1,239                   886
setup (SS) after repair / swap      -23.8 / +14.1 ps        -41.2 / +11.5 ps
hold after repair (SS / FF)         +1.2 / +3.1 ps          -5.2 / +1.3 ps
utilization at global route         52.5%                   52.3%
detailed route, 20 passes           289 violations          not run
setup / hold extracted (SS)         -111.6 / +16.5 ps       not run
hold extracted (FF)                 -13.5 ps                not run
==================================  ======================  =======================

The committed flow's detailed route went 27,134, 13,748, 15,201, 5,653,
3,543, 2,315, 1,774, 1,513, 1,276, 1,175, 684, 580, 458, 437, 414, 361,
344, 462, 411, 353 and 289 over passes 0 to 20, so it does not reach a
clean route within 20 passes. Its worst extracted path runs from
``in_tag[29]`` to ``u_lines.open_q[0]``.

At global route of the changed flow, the worst setup path runs from
``in_tag[4]`` to ``u_lines.valid_q[11]`` (+11.5 ps after the swap), and the
worst drain select path from ``u_drain.candidate_q[24]`` to
``u_drain.read_entry_q[3]`` has +63.4 ps, so the drain select closes in
one cycle at this stage. Both are in ``logs/5_1_grt_setup.rpt`` and
``logs/5_1_grt_drain.rpt``.

Tried and dropped
-----------------

All three were judged by a global route of the placed database (reserves
of 30, 20, 15 and 10%, five rounds), where the committed placement read
938 units of overflow, 408,194 um of wire and -75.4 ps.

- Fences by entry. The 32 entries' flops, and the gates that only they
  feed, were fenced as strips 62 um wide and then as tiles in four
  columns. Wire grew to 455,085 and 516,030 um and overflow to 6,200 and
  30,558. The placer already keeps each entry's cells within 10 to 22 um
  of their centre, and the fences stretched them and packed the rest of
  the logic to 86%.
- Fences by macro column. Each macro's data cells were fenced into a box
  above the macro and its channel. The placer then put the input and match
  bits in the channels below, and overflow rose to 5,588, and to 4,381
  with the channels kept free.
- Lifting misfits at global route too. Moving 22 hold buffers after hold
  repair left hold at -17.8 ps (SS), so only the clock tree stage's rule
  runs there.

The placer counts every blockage's whole area inside each fence (GPL-0017
showed 687 um2 of fixed area in fences of 113 um2) and then diverges
(GPL-0305). Decap cells that stood in for the blockages during global
placement avoided this.

Not done
--------

The changed flow was not routed in detail, so whether it reaches a clean
route, and its extracted setup and hold, are unchecked. Its global route
still has 1,148 units of overflow, 886 of them in the macro row (write
data, drain data and read data nets at the channel mouths). At global
route, hold is -5.2 ps at SS. The capacitance fit comes from one routed
slice, and the wire resistance was not compared with extraction. The pin
density per bin of the changed placement was not measured.
