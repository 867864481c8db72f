Top clock balance at both corners
=================================

The top's clock tree stage puts delay buffers at the clock root, ahead of
the registers' tree, until the top's registers meet the slices' registers
(each slice's clock pin plus the view's max_clock_tree_path). Up to commit
1cf9870 it balanced at SS only, with ``BUFx4_ASAP7_75t_L``. On run s11a's
top, built on the raised-row slice views, the slices' registers were then
clocked well after the top's at FF, and the routed top, extracted, read
hold -88.5 ps at FF, worst at ``u_slice3/st_data[226]``.

Run s11clk took s11a's placed top (``3_2_place.odb``) through the clock
tree and global route stages of commit f331ecb, with 2 threads, in the
build folder ``/var/cache/wcb-build-clk11``. No detailed route was run.
Every gap below was read in a session with one corner loaded, as the mean
late rising arrival at the top's 5,704 register clock pins and at the eight
slice pins, plus the view's 277.8 ps (SS) or 181.0 ps (FF). A positive gap
means that the slices' registers are clocked later.

Cause
-----

Two effects add up. The first is the corner mix. With no delay buffer the
gap is 325.1 ps at SS and 227.0 ps at FF, so it is 1.43 times as long at
SS. Much of it is the trunk's wires, which are as slow at FF as at SS. The
delay of an LVT buffer is about 1.7 times as long at SS as at FF, so the 11
buffers that met the slices at SS (+14.1 ps) left them 51.0 ps late at FF.

The second is the trunk's route. The stage times the trunk on placement
estimates, with clock wires on M5, but the global route put the trunk's
runs along the north margin on M2, whose resistance is 2.4 times that of
M5. On s11a's global route these M2 guides were 82.7 um of
``core_clk_slices``, 88.3 um of ``core_clk_slices_west_half``, 119.1 um of
``core_clk_slices_west`` and 83.2 um of ``core_clk_slices_east``. Routed
alone from the same clock tree database, the same nets lie on M4 but for
their pin stacks, so it is the margin's congestion that pushes them below the clock layers.
The slices' pins then arrived 59 ps (SS) and 49 ps (FF) later than the
stage had estimated, and on the routed top they spread from 219.0 ps
(``u_slice7``) to 305.5 ps (``u_slice3``) at FF::

    fast slice_clock_root BUFx12_ASAP7_75t_L A 2.5 Y 21.8
    fast slice_clock_west_half BUFx12_ASAP7_75t_L A 71.4 Y 102.8
    fast slice_clock_east_half BUFx12_ASAP7_75t_L A 41.6 Y 66.7

Fix
---

The balance loop now reads the gap at both corners after every buffer and
uses ``BUFx4_ASAP7_75t_SL``, whose delay is about 1.55 times as long at SS
as at FF (22.0 ps and 14.1 ps a step here). It stops when the two gaps
differ in sign, or when the next buffer, by the last step, would widen the
worse of them::

    cts: slow registers 296.7, slices' registers 621.8 (pin plus 277.8), gap 325.1 ps, 0 delay buffers
    cts: fast registers 167.0, slices' registers 394.0 (pin plus 181.0), gap 227.0 ps, 0 delay buffers
    ...
    cts: slow registers 570.7, slices' registers 587.0 (pin plus 277.8), gap 16.2 ps, 13 delay buffers
    cts: fast registers 346.8, slices' registers 381.0 (pin plus 181.0), gap 34.2 ps, 13 delay buffers
    cts: slow registers 592.7, slices' registers 587.1 (pin plus 277.8), gap -5.6 ps, 14 delay buffers
    cts: fast registers 360.9, slices' registers 381.1 (pin plus 181.0), gap 20.2 ps, 14 delay buffers

Results
-------

====================================  ====================  ====================
Figure                                s11a                  s11clk (f331ecb)
====================================  ====================  ====================
delay buffers                         11 LVT                14 SLVT
gap at the clock tree, SS, FF         +14.1, +51.0 ps       -4.5, +20.6 ps
gap at the global route, SS, FF       +60.5, +92.3 ps       +20.1, +43.1 ps
gap on the routed top, SS, FF         +93.2, +111.5 ps      not routed
clock tree stage, setup SS            +1.3 ps               +0.5 ps
clock tree stage, hold SS, FF         +21.5, +5.4 ps        +21.5, +5.4 ps
hold buffers, clock tree stage        3,194                 3,196
first global route, setup SS          -289.9 ps             -229.3 ps
first global route, hold FF           -1.6 ps               +6.3 ps
global route repaired, setup SS       -41.6 ps (-302.0)     -46.7 ps (-92.1)
global route repaired, hold SS        +7.4 ps               +5.4 ps
global route repaired, hold FF        -61.5 ps (-11,674.6)  -6.2 ps (-25.3)
hold buffers, global route stage      94                    88
overflow, second global route         0                     0
====================================  ====================  ====================

TNS is in parentheses. At the global route the FF hold misses are now 8
endpoints of the top's own logic (``u_router.vector_tag[34]`` worst), none
at a slice input. At SS the drain's endpoints that failed before
(``u_drain.in_beat_q[296]`` at -41.6 ps, ``u_drain.u_in_gate``,
``u_drain.granted_q[7]``) pass. Two endpoints fail, the paths from
``vst_addr`` through the slice index to ``u_router.vst_ready_q`` (-46.7 ps)
and to ``u_router.sst_ready_q`` (-45.5 ps), against -21.6 ps and -19.2 ps
in s11a. They start at a port, whose budget counts from the registers' mean
arrival, so the balance moves their launch and capture alike. What cost
them the 25 ps was not traced.

The top's registers are clocked later than before: their mean arrival
(midway between early and late) at the clock tree stage went from
536.7 ps to 555.0 ps at SS and from 310.0 ps to 339.2 ps at FF.

Open and not run
----------------

The trunk's M2 runs are not fixed. On s11clk's global route the trunk again
lies partly on M2 (189.8 um of ``core_clk_slices_east``, 130.5 um of
``core_clk_slices_west``), and the gap there is 25 ps (SS) and 23 ps (FF)
above the clock tree stage's. The SLVT chain still scales faster than the
gap that it closes, which leaves 25.8 ps between the corners at the clock
tree stage.

Not run: the detailed route, extraction, the routed repair and sign-off,
so neither the routed hold at slice inputs nor the clock check on port
registers has been read with this change. The clock insertion figures of
the integration notes come from the hand-off run and were not measured
again.
