Slice clocks, port buffers and ECO room
=======================================

The slice's clock tree, port buffers and ECO room were changed on branch
clk-s4 and rebuilt from the floorplan to global route with ``make
grt-wcb_slice THREADS=3`` at commit ea6e646. The figures before are from
the committed flow at c8a6f9b, rebuilt the same way, and from the last
sign-off (signoff/pending).

Cause
-----

The tree builder clusters sinks without regard to the macros. The drain
buffer leaf ``clknet_leaf_11_u_drain.buffer_clk`` had its buffer in the
channel of ``data_macro[3]`` and five of its 16 flops east of ``u_valid``,
and the drain output leaf ``clknet_leaf_15_u_drain.out_clk`` crossed the same
macro. Their wires went round the macro, which gave the 159 ps of clock
slew at TT and put ``dr_data[197]`` 58.7 ps after the mean at SS. One input
register (``in_epoch[0]``) hung straight on a branch net of ``in_clk``, one
level above the leaves, 46 ps early at SS on placement parasitics.

The signal slew misses were drain register bits that the clock tree stage
moves into a far channel after placement's repair. Their inverters then
drove the output pins over about 80 um of unrepaired wire (``_27617_/Y``,
554 ps). The ports had no buffers at all.

The ECO room's partial blockage was destroyed before legalization, and
nothing kept the clock tree and repair out of it.

Fix
---

Placement buffers every port with ``buffer_ports`` (427 inputs and 352
outputs, BUFx2), and ``insert_buffer`` serves any input that it skips (none
in this run). A hard blockage over 5 whole rows in the middle of the room
(21.6 x 1.35 um, cut around the tap cells) is created before global
placement and never removed by the flow. The room's size follows from the
ECO's cells, about 8 um2 placed at 50% with 75% margin, which gives 28 um2.

The clock tree stage moves each leaf's sinks that lie beyond a macro onto a
new leaf buffer of the same size in their own channel, fed from the same
net, so that the depth stays the same (17 leaves). Flops on branch nets
get a leaf buffer. Each leaf whose port registers are on average more than
8 ps early at SS gets a BUFx4 ahead of its buffer (12 leaves). The ungated
leaf nearest the ECO room keeps 13 sinks, three below the cluster size,
for the ECO's flops. Slew repair runs again after each channel move.

The floorplan check measures the room's free area in gaps at least one
scan flop wide, on the placed, clock tree and final databases, and the
sinks of its clock leaf. ``make check-floorplan-final`` runs it on the
final database and ``make check-floorplan-cases`` fills the room, which
must fail::

    FAIL ECO room at 3_2_place: 0.0 um2 free in gaps of 1.35 um or more, of 93.3 (at least 28.0)

Results
-------

The clock tree stage reported::

    port latency before slow: mean arrival 257.5 ps, port registers -17.3 to +13.5 ps of it (772)
    port latency after slow: mean arrival 258.2 ps, port registers -8.5 to +18.2 ps of it (772)
    port latency after fast: mean arrival 147.0 ps, port registers -9.2 to +9.6 ps of it (772)

No detailed route was finished. For sign-off's clocks and electrical
checks, one detailed route pass (29,320 violations) was run on the global
route database by a script outside the repository, and ``signoff run
--only clocks,electrical -D stage=5_route_probe`` judged it::

    port_skew/func/SS/core_clk pass 0.046508 ns (at most 0.053334), dr_epoch[1]$_SDFF_PN0_/CLK at 0.3105, mean 0.264
    slew/func/TT pass 40.87 ps (at most 60), snoop_line_q[11]$_DFF_P_/CLK; 0 of 4047 pins over
    port_buffers pass 0 ports meet logic with no buffer or pad between
    slew/func/SS fail 820 pins over; worst _43681_/B1 0.5222 ns (at most 0.32)

=====================================  ==========================  ==========================
Figure                                 Before                      After (ea6e646)
=====================================  ==========================  ==========================
port skew SS, routed                   58.7 ps (pending)           46.5 ps (one-pass route)
port registers SS, clock tree          -49.6 to +14.6 ps           -9.2 to +17.6 ps
clock slew TT, routed                  159 ps, 19 pins (pending)   40.9 ps, 0 pins
pins over 320 ps at SS, routed         436 (pending)               820 (one-pass route)
ports with no buffer                   272 (pending)               0
ECO room free, placement               30.9 um2 (c8a6f9b)          48.8 um2
ECO room free, clock tree              23.9 um2 (c8a6f9b)          44.7 um2
ECO room free, global route            22.4 um2 (c8a6f9b)          43.6 um2
ECO leaf sinks                         16 (c8a6f9b)                13
placed WNS (SS)                        -3.3 ps                     +4.1 ps
clock tree setup SS / hold FF          +4.3 / +3.7 ps              +2.2 / +4.1 ps
hold buffers at the clock tree         1,649                       1,586
utilization at the clock tree          51.7%                       52.3%
global route overflow                  1,484                       2,618
setup SS after the swap, global route  +14.1 ps                    +12.5 ps
=====================================  ==========================  ==========================

The room's free area on the one-pass route was 43.6 um2, with 13 sinks on
its leaf.

Not done
--------

No database of this branch was routed clean, so nothing here is signed
off, and the room was not measured on a ``6_final``. The port skew and
slew figures after are from a single router pass with 29,320 violations.
On that route port skew is 46.5 ps, not the 18 ps that the clock tree
stage predicted, and the early leaves' trim was not checked against
extracted routes. The slew misses at SS rose to 820, on a route far from
clean. The global route stage moves hold buffers out of channels again
without slew repair, and that was not changed here. Global route overflow
rose from 1,484 to 2,618, nearly all over the macros at x = 40 to 70 um
(2,127 units on gcells of no capacity), and its cause was not found. The
"before" route figures come from the earlier sign-off, not from a route of
c8a6f9b.
