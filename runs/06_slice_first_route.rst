Slice clock tree and first routing attempt
==========================================

The clock tree and routing stages ran on the placed slice (``make
cts-wcb_slice``, then ``route.tcl`` on 8 threads), with the scripts committed
in "Slice back end: clock tree, routing and finishing stages".

Clock tree
----------

The macros' clock pins were disconnected before the tree was built and each
macro was hung on a BUFx12 fed from its nearest ungated leaf. Leaves hold at
most 16 sinks within 30 um. Figures from placement parasitics, after repair:

=================  =================  =================
Figure             SS                 FF
=================  =================  =================
insertion delay    217.8 to 287.7 ps  123.5 to 164.8 ps
skew at registers  69.9 ps            41.3 ps
setup WNS          +3.7 ps            +160.1 ps
hold WNS           +11.5 ps           +3.4 ps
=================  =================  =================

Before repair, setup was -108.8 ps (SS) and hold -42.4 ps (FF). Repair added
1,664 hold buffers (3,215 without the HB delay cells), which took utilization
from 53.2% to 55.7%. The tree has 312 buffers for 4,085 sinks.

Global route
------------

==============================  ========  ====================================
Layer adjustment                Overflow  Where
==============================  ========  ====================================
0.25 (kit figure)               2,474     M4 1,294, M2 973; over the macros
0.10                            178       macro row, x 40 to 60 um
0.05, after the channel fix     53        mouth of channel 3
M2/M4 0.05, M3/M5 0             0         usage M2 51%, M3 57%, M4 48%
==============================  ========  ====================================

About 1,157 overflow units sat in gcells over the macros: global placement
had put 52 drain-buffer cells in a channel fed by another macro, so their nets
had to cross a macro whose obstruction blocks M2 to M4. The clock-tree stage
now moves such cells out of foreign channels.

Planned channel tracks against routed demand, from the global-route guides
crossing the channel mouths (y = 28.29 um), against about 246 usable tracks
planned for each 6.48 um channel:

=======  ===  ===  =====  ============================
Channel  M3   M5   Total  Against the plan
=======  ===  ===  =====  ============================
0        158  68   226    under
1        156  80   236    under
2        173  91   264    over
3        174  119  293    over; the overflow was here
4        171  67   238    under
=======  ===  ===  =====  ============================

Channels 2 and 3 carry the drain buffer's read data as well as their macros'
own 208 nets, which the plan's channel sizing did not count.

Detailed route
--------------

Detailed routing did not converge: 53,586, 49,931 and 55,076 violations after
iterations 0 to 2 (end-of-line keep-out, shorts, metal and cut spacing on M2
to M5), at 7 to 10 minutes each, and the run was stopped in iteration 3. The
adjustments that gave zero overflow overstate the tracks that the detailed
router can use: at about 56% utilization the slice does not route on M2 to
M5 as placed.

Open after this run: the slice's routability (lower utilization within the
52% target's margin is not available, so the cause must be removed: keep the
drain buffer's bits beside their macro, widen channels 2 and 3, or move the
drain read data off the channels); the crash (signal 11 in pin access) of the
incremental reroute after repair at global route; views from routed
parasitics. Not run: detailed routing to completion, fill, GDS and sign-off.
