Top trial placement
===================

The top was placed on a netlist synthesized from the RTL of the time, with the
slice's views from its placed database. The centre is sized from the top's own
area at 50% and came out 73.0 um wide, for a die of 805.68 x 110.70 um
(7.28:1), with 5.184 um channels between slices.

Global placement diverged (GPL-0305) at target densities of 0.55 and 0.65
and ran at 0.70. It left cells over the slices' edges next to their pins, so
legalization needed a reach of 200 x 40 um.

=============================  ===============
Paths                          Slow-corner WNS
=============================  ===============
all, placed                    -861.4 ps (TNS -10,978.8 ps)
without scan ports             -138 ps (TNS -1.5 ns), on ``l2w_data``
=============================  ===============

The scan ports were timed at the full core period in the functional mode,
although they reach slices up to about 780 um from the west end, and
``repair_timing`` spent its effort there. They carry no data in that mode and
need a written exception; this is open.

The top's 5,541 core-domain flops gave two chains of 2,770 and 2,771 flops,
against the plan's 1,500. The top now has 29 chains (``scan_in[28:0]``), four
of them in its core domain. Open after this run: the ``l2w_data`` output
paths from the skid buffer, the functional-mode scan exception, and cells
that global placement puts over the slices.
