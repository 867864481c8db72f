Brackley-WCB integration notes
==============================

Brackley-WCB sits between a vector cluster and the L2, one block per cluster.
It is a strip about seven times as long as it is high, with the cluster's store
and ordering ports on its north edge, the L2 ports on its south edge, and APB
and scan at its west end. It is delivered in two revisions, the base and the
ECO revision, which differ in the slices' merge enable and so in the stores
that a snooped line takes (the interface page's Snoops section). The ECO
revision's sign-off compares its ports, pins, outline, clock tree and placement
with the base's database, apart from the ECO's own cells. This page gives what
you need to place and
connect the block. Its behaviour at the ports is in the interface page
(*Brackley-WCB interface*), and its design, sizes and floorplan are in the
specification (*Brackley-WCB specification*).

Views
-----

``make views`` builds the hand-off views of both revisions from the routed
databases, under ``build/views/``. The slice's views feed the top and are
built first.

==============  ==================================================================
View            Contents
==============  ==================================================================
GDS             ``wcb`` with the eight slices and the macros' layout merged
LEF             abstract of ``wcb``: outline, pins, and routing obstructions up to
                M7
Liberty         timing model of ``wcb``, one file per corner (SS, TT and FF),
                each written in a session of its own
netlist         Verilog of ``wcb`` and ``wcb_slice`` after scan stitching and
                routing
SPEF            parasitics per corner, for the top and for the slice (read once for
                each slice instance by its path)
SDC             one file per mode, ``func`` and ``shift``
==============  ==================================================================

The Liberty models are written from an SDC without a driving cell on the clock
port, so that their arcs do not count that cell twice. Where hold margins at
the block's edge are small, time the netlists and SPEF of both levels flat
rather than the Liberty model.

Pins and port budgets
---------------------

=======================================  =====  ========================  ==========================
Ports                                    Edge   Clock                     Input and output delay
=======================================  =====  ========================  ==========================
``vst_``, ``sst_``, ``fnc_``             north  ``core_clk``              430 ps
``core_clk``, ``core_rst_n``             north  (clock, reset)            none
``l2w_``, ``l2b_``, ``snp_``             south  ``core_clk``              480 ps
``apb_``                                 west   ``apb_pclk``              4 ns
``apb_pclk``, ``apb_presetn``            west   (clock, reset)            none
``scan_``                                west   every clock in ``shift``  4 ns
=======================================  =====  ========================  ==========================

Each delay is the part of the clock period that the logic outside the block
takes, counted from the mean clock arrival at the block's port registers. In ``shift`` every
port, the scan ports included, has 4 ns of the 10 ns shift clock, because the
tester drives them at that rate. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 4 fF load. North and south
pins lie next to the central region that holds the port registers, and
``core_clk`` enters on the north edge above it.

Clocks and resets
-----------------

``core_clk`` runs at 937.5 MHz, the LPDDR5X-7500 command clock, so the memory
path needs no crossing. ``apb_pclk`` runs at 100 MHz and needs no phase
relation to ``core_clk``. In ``shift`` both run at 100 MHz.

Both resets are active low and may be asserted at any time, without regard to
either clock. The block synchronizes their release in its own clock domains.
You must keep both clocks running while either reset is asserted, because the
flops behind it are reset synchronously. Hold ``core_rst_n`` low for at least
4 ``core_clk`` cycles and ``apb_presetn`` for at least 4 ``apb_pclk`` cycles.
The core reset also resets the core-domain port state, so the cluster's agents
on the ``vst_``, ``sst_`` and ``fnc_`` ports and L2's agents on the ``l2w_``,
``l2b_`` and ``snp_`` ports must be reset with it. After it, no ``ready``
rises until the core has fetched its settings from the APB domain.

Obligations at the ports
------------------------

The block relies on these rules and does not check them.

=====================  ====================================================================
Party                  Rule
=====================  ====================================================================
L2                     ``l2w_ready`` and ``l2b`` never wait for any ``snp_ack``. A line
                       that an ordering request holds waits for acknowledges, so L2 must
                       keep acknowledging while a snoop is open, or the two can deadlock.
L2                     Two writes to the same line take effect in the order of their
                       ``l2w`` transfers, whatever the order of their acknowledges.
cluster                A release id R is not reused for a second release or acquire until
                       the acquire with id R has returned ``fnc_done``.
cluster                A release is never made to wait for a line that its own acquire
                       holds. The specification lists the sequences that do this (Ordering,
                       Holds that wait on each other).
cluster and L2         Their agents on the core-domain ports are reset with
                       ``core_rst_n``.
test control           ``scan_en`` and ``scan_mode`` are low in functional operation.
=====================  ====================================================================

The cluster need not count its outstanding ordering requests. The block allows
at most seven per stream and holds ``fnc_ready``, ``vst_ready`` and
``sst_ready`` low to keep within that.

Scan
----

The block has 29 scan chains on ``scan_in[28:0]`` and ``scan_out[28:0]``, with
``scan_en`` for shift and ``scan_mode`` for test control of resets and clock
gates. Chains 0 to 23 run through the slices (slice k holds chains 3k to
3k + 2), chains 24 to 27 through the top's core-domain flops, and chain 28
through the APB domain, which ``apb_pclk`` clocks. Each chain stays in one
clock domain, so shift ``core_clk`` and ``apb_pclk`` together. The
synchronizers' flops are not on any chain.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M7 straps: a pair
every 10.8 um that runs over the whole strip, and a pair over every supply
pin column of each slice, 5.4 um apart, that runs over the slice only.
Connect all of them from the SoC's grid above M7. The block
uses the whole static IR-drop budget of 2% per rail from its M7 pins to its
cells, shared between its two levels, so the SoC's own drop down to those
pins must be budgeted outside it.
