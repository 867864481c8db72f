Power grid: IR drop at both levels
==================================

Sign-off at a79798e read 1.07% on VDD in the slice (``data_macro[3]``) and
2.49% on VDD and 2.24% on VSS at the top (S1, S2), against 1% at each level.
Each figure here comes from sign-off's own analysis script, copied with the
database path changed, run on the routed databases of a79798e after their
supply wires were removed and the grid rebuilt by the level's ``pdn.tcl``.
The unchanged grids read back 1.07%, 0.94%, 2.49% and 2.24% this way.

Cause
-----

The slice's macros draw 11.0 mA each on 18 M4 rails of 0.096 um. The 5.4 um
straps cross a macro once or twice, and at ``data_macro[3]`` one of them
overlaps the rails by 6 nm and gets no via (PDN-0110), so 3.9 mV drop along
1.26 um of rail and 3.6 mV in two V4 cuts. At the top, a slice's current
enters its M5 pins at their ends and middle. The first M6 strap lay 1.2 um
from the pin's end (5.6 mV in the 0.12 um pin) and the M7 straps every
21.6 um left up to 10.8 um of M6 (9.8 mV).

Fix
---

The slice gets M5 straps of 0.216 um every 2.16 um over each macro, built in
a second pdngen pass so that the core straps stay whole, and added to the
supply pins. The top puts an M6 pair just inside each slice edge and every
5.4 um over the macro row, an M7 pair over every slice pin column, M7 every
10.8 um elsewhere and M5 straps of 0.216 um in the channels and centre.

=====================  ==============  ==============
Figure                 before          after
=====================  ==============  ==============
slice VDD              1.07%           0.36%
slice VSS              0.94%           0.24%
top VDD                2.49%           0.69%
top VSS, slices        2.24%           0.43%
top VSS, worst cell    2.24%           2.40%
top global route       0 overflow      0 overflow
slice global route     1,474 overflow  1,452 overflow
=====================  ==============  ==============

The global routes are probes on the clock-tree databases (top from
07ec839's build, slice from the lead's build of 09:38), with the flow's
layers and adjustments and no repair. M6 resources at the top fell from
2,109,815 to 2,062,026 and its usage rose from 38.9% to 39.7%.

What is left
------------

The top's VSS worst cell is ``slice_clock_root`` in the core's top row, whose
VSS rail lies under the north pin span, where no M5 strap reaches it
(12.8 mV along M2). It read 1.93% before the change. Placed one row lower in
a copy, it read 0.68%; that belongs to the clock tree script. The top's
figures were read with M5 straps extended to the die edge; the committed
script leaves them unextended and was not read again. The top was analysed
with the old slice abstract, without the new pins over the macros. Neither
level was routed in detail or signed off on the new grid.
