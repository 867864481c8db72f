Brackley-WCB integration notes
==============================

Brackley-WCB sits between a vector cluster and the L2, one block per cluster.
It is a strip about seven times as long as it is high, with the cluster's store
and ordering ports on its north edge, the L2 ports on its south edge, and APB
and scan at its west end. It is delivered in two revisions, the base and the
ECO revision, which differ in the slices' merge enable and so in the stores
that a snooped line takes (the interface page's Snoops section). This page
gives what you need to place and connect the block. Its behaviour at the
ports is in the interface page (*Brackley-WCB interface*), and its design,
sizes and floorplan are in the specification (*Brackley-WCB specification*).

Unless a figure names another run, it comes from the run recorded as
*Hand-off views of the base revision*, on the rebuild of the slice at
c8a6f9b (run record *Slice structure: macro bays and extracted wire load*)
and the top of run record *Top: hold repaired on the routed database, and
reruns*. Neither level is signed off, so these are the best routed
databases, not signed-off ones. Timing figures rest on the register file's
typical-only model and are estimates.

Hand-off views
--------------

``make handoff`` writes the views of each revision into a folder of its own,
``build/handoff/base`` and ``build/handoff/eco``. It builds no database. It
reads the routed databases that ``make signoff`` and the ECO stage leave in
``build/wcb_slice`` and ``build/wcb`` (base) and ``build/wcb_slice_eco`` and
``build/wcb_eco`` (ECO), and fails if any of them is missing or if a GDS or a
slice model is older than the database it stands for. ``make handoff-base``
and ``make handoff-eco`` build one revision each.

==================================  ================================================================
File                                Contents
==================================  ================================================================
``wcb.gds``                         ``wcb`` with the eight slices' layout merged; the register file
                                    stays an empty cell, since the kit has no layout for it
``wcb.lef``                         abstract of ``wcb``: outline, pins and obstructions up to M7
``wcb_slow.lib``                    timing model of ``wcb`` at SS, written by an OpenROAD session
                                    with that corner alone
``wcb_typical.lib``                 the same at TT
``wcb_fast.lib``                    the same at FF
``wcb.v``, ``wcb_slice.v``          routed netlists of the top and of the slice, with scan stitched
``wcb.spef``, ``wcb_slice.spef``    parasitics of the top and of the slice
``wcb.func.sdc``                    the sign-off constraints of ``func``
``wcb.shift.sdc``                   the sign-off constraints of ``shift``
``MANIFEST``                        size, SHA-256 and source of every file above
==================================  ================================================================

ASAP7 has one set of extraction rules, so one SPEF per level serves every
corner. To time the block flat, link ``wcb.v`` with ``wcb_slice.v``, read
``wcb.spef`` for the top and ``wcb_slice.spef`` once for each slice instance
(``u_slice0`` to ``u_slice7``) by its path. Prefer this to the Liberty model
where hold margins at the block's edge are small, because the model covers
only the top's own paths and sees each slice through the slice's model.

The models are written from the functional SDC without its
``set_driving_cell``, so that their arcs do not count that cell twice. The
SDCs take their port references from the sign-off command's ``sdc.tcl``
(``at_mean_arrival``), which they source by its installed path. Outside that
installation, give the delays against the mean clock arrival listed under
`Clock insertion`_ instead.

The ECO folder is written once the ECO databases exist. Until then ``make
handoff-eco`` stops with::

    FAIL handoff eco: 11 of 13 inputs missing

Pins
----

The die is 830.304 x 112.86 um (``wcb.lef``). Pins are 0.24 um deep. The
north and south pins lie over the centre region, which holds the port
registers, and ``core_clk`` is at the middle of the north span.

===========================================  =====  =====  ==========================  ==============
Ports, in order along the edge               Edge   Layer  Span (um)                   Pitch (um)
===========================================  =====  =====  ==========================  ==============
``vst_``, then ``fnc_``                      north  M5     x 355.260 to 414.588        0.144, 0.192
``core_clk``, ``core_rst_n``                 north  M5     x 415.164, 415.644
``sst_``                                     north  M5     x 416.364 to 474.924        0.432, 0.480
``l2w_``                                     south  M5     x 355.260 to 415.068        0.144, 0.192
``l2b_``, then ``snp_``                      south  M5     x 415.644 to 474.636        0.960, 1.008
``apb_pclk``, ``apb_presetn``                west   M4     y 2.508, 3.228
other ``apb_``                               west   M4     y 3.948 to 66.924           0.720, 0.768
``scan_en``, ``scan_mode``, ``scan_in``,     west   M4     y 67.644 to 110.316         0.720, 0.768
``scan_out``
===========================================  =====  =====  ==========================  ==============

Each slice (89.424 x 108.54 um, ``build/wcb_slice/views/wcb_slice.lef``) has
every signal pin on its inner edge, the east edge in R0, on M4. From the
south: the drain outputs (``dr_data`` from y 1.164 um), the grant, credits,
reports, scan and reset up to y 53.676 um, ``core_clk`` at y 54.252 um, then
the settings, the released-epoch bits, the store slot, the marker and the
snoop up to y 107.388 um. The slices are internal to the block, so you need
them only to time the block flat.

Port budgets
------------

Every delay below is the part of the clock period that the logic outside the
block takes, counted from the mean clock arrival at the top's registers
(`Clock insertion`_). Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 4 fF load (``constraints/wcb.func.sdc`` and
``constraints/wcb.shift.sdc``).

=====================================  ============  ====================  ============  ============
Ports                                  Clock         ``func``, max         ``func``,     ``shift``,
                                                                           min           max
=====================================  ============  ====================  ============  ============
``vst_``, ``sst_``, ``fnc_``           ``core_clk``  430 ps                0             4 ns
``l2w_``, ``l2b_``, ``snp_``           ``core_clk``  480 ps                0             4 ns
``apb_``                               ``apb_pclk``  4 ns                  0             4 ns
``scan_in[27:0]``, ``scan_out[27:0]``  ``core_clk``  100 ps                0             4 ns
``scan_in[28]``, ``scan_out[28]``      ``apb_pclk``  100 ps                0             4 ns
``scan_en``, ``scan_mode``             both          100 ps                0             4 ns
``core_rst_n``, ``apb_presetn``        none          1 ns, assertion only  no hold       4 ns
=====================================  ============  ====================  ============  ============

In ``func`` the scan ports carry no data and their paths are held to the
10 ns of the shift clock. In ``shift`` every port, the scan ports and resets
included, has 4 ns of the 10 ns shift clock, because the tester drives them
at that rate.

Inside the block the slices' ports have their own budgets, from the top's
centre: inputs 580 ps (30 ps at least), outputs 600 ps (0 at least) in
``func``, and 4 ns in ``shift`` (``constraints/wcb_slice.func.sdc``, held by
``signoff/wcb_slice.toml``). They concern the block's own sign-off, not the
parent.

Clock insertion
~~~~~~~~~~~~~~~

The hand-off run reads the mean clock arrival at the top's own registers,
from each clock pin, in each model's session:

==============  ========  ========  ========
Clock           SS        TT        FF
==============  ========  ========  ========
``core_clk``    538.2 ps  396.2 ps  313.5 ps
``apb_pclk``    254.6 ps  212.5 ps  189.3 ps
==============  ========  ========  ========

These leave out the driver of the clock port. The port budgets count from
this arrival, so your clock tree must bring the edge to ``core_clk`` that
much ahead of the registers that face the block, or your budget must absorb
the difference. The Liberty models already contain it in their arcs. The
same sessions read setup -5.6 ps at SS and hold -31.8 ps at FF on the top's
paths, with the slices seen through their models, so the base databases
do not close timing (``build/handoff/logs/base/views_*.log``).

Clocks and resets
-----------------

``core_clk`` runs at 937.5 MHz, the LPDDR5X-7500 command clock, so the memory
path needs no crossing. ``apb_pclk`` runs at 100 MHz and needs no phase
relation to ``core_clk``. In ``shift`` both run at 100 MHz.

Both resets are active low and may be asserted at any time, without regard to
either clock. The block synchronizes their release in its own clock domains.
You must keep both clocks running while either reset is asserted, because the
flops behind it are reset synchronously.

================  ======================  ==========================================
Reset             Minimum length          Agents that must be reset with it
================  ======================  ==========================================
``core_rst_n``    4 ``core_clk`` cycles   the cluster's on ``vst_``, ``sst_`` and
                                          ``fnc_``, and L2's on ``l2w_``, ``l2b_``
                                          and ``snp_``
``apb_presetn``   4 ``apb_pclk`` cycles   none
================  ======================  ==========================================

After ``core_rst_n``, no ``ready`` rises until the core has fetched its
settings from the APB domain, at most 12 ``apb_pclk`` cycles after both
resets have ended (the interface page's Resets section).

Obligations at the ports
------------------------

The block relies on these rules and does not check them. The L2 rules are the
interface page's L2 port rules.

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
``scan_en`` for scan shift and the clock gates' test enable, and ``scan_mode``
for reset control in test (it bypasses the reset synchronizers). Each chain
stays in one clock domain, so shift ``core_clk`` and ``apb_pclk`` together.
The synchronizers' flops are not on any chain. The lengths come from the
flow's chain lists, ``build/wcb_slice/scan_chains.txt`` and
``build/wcb/scan_chains.txt``:

=========  ===============================  ==============  ===========
Chains     Flops                            Clock           Length
=========  ===============================  ==============  ===========
0 to 23    slice k holds chains 3k to 3k+2  ``core_clk``    1,349 each
24, 26     the top's core flops             ``core_clk``    1,424 each
25, 27     the top's core flops             ``core_clk``    1,425 each
28         the APB domain's flops           ``apb_pclk``    109
=========  ===============================  ==============  ===========

A full load therefore takes 1,425 shift cycles, 14.25 us at 100 MHz.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M7 straps, which run over
the whole height of the strip. The current flow (``flow/wcb/pdn.tcl``) makes
these pins:

* a VDD and a VSS strap of 0.544 um, 0.128 um apart, every 10.8 um from
  x = 5.4 um, across the whole die,
* and over each slice, a pair 0.34 um apart over every supply pin column of
  the slice, every 5.4 um, which runs over the slice only.

The base databases of this hand-off were routed before that grid. Their
``wcb.lef`` has 39 VDD and 39 VSS straps of 0.544 um every 21.6 um (the
first VSS at x = 5.344 um, the first VDD at x = 6.016 um), and no pairs over
the slices' pin columns.

Inside the block, each slice's supply pins are its M5 straps, a VDD and a
VSS strap of 0.12 um every 5.4 um, and in the current flow
(``flow/wcb_slice/setup.tcl``) also straps of 0.216 um every 2.16 um over
each macro. The top's M6 straps join them. The slice of these databases
predates the straps over the macros.

Drop your grid onto every M7 pin from M8, with vias at each crossing, and
cross each pin at several points along its height. Sign-off's IR analysis
feeds the block at its M7 pins (the specification's Grid derivation), so
any drop in your grid, down to a pin and along it, is yours. The block
draws about 529 mA on each rail: 63.1 mA per slice, 55 mA of it in the
macro row along the slice's south edge, and 23.7 mA in the top's own cells
(the specification's Grid derivation, with 2.5 mW per macro, an estimate).

The static IR-drop limit of 2% per rail is shared between the block's two
levels: 1% in the slice from its M5 pins to its cells, and 1% at the top from
the M7 pins to the slices' pins and the top's cells. The block uses the whole
2% below its M7 pins, so your own drop down to those pins must be budgeted
outside it. With the current grid, sign-off's analysis predicts 0.36% (VDD)
and 0.24% (VSS) in the slice, and 0.69% (VDD) and 2.40% (VSS, at the slices'
clock root in the top's boundary row) at the top, against 1% (run record
*Power grid: IR drop at both levels*). The older grid of these databases
read 2.49% (VDD) and 2.24% (VSS) at the top in sign-off at a79798e. Both
rest on the macro power estimate.

What differs between the revisions
----------------------------------

================================  ====================================================================
Item                              ECO revision against the base
================================  ====================================================================
behaviour                         a snoop-matched line refuses merges from the cycle of the match,
                                  so every store to the line accepted two or more cycles after the
                                  snoop opens a new line (the interface page's Snoops section)
slice                             the merge-allowed term of each entry, formed from the snoop-pending
                                  bit alone by moving 32 pins onto nets of the base; any cell added is
                                  an ``eco_*`` cell in the room beside the macros, with at most 400
                                  cells added, moved or resized
slice views                       its own netlist, SPEF, GDS and models, with the match path timed
                                  again
top                               the base's netlist, placement and routing, with the ECO slice's
                                  GDS and models
pins and outline                  held to the base's by the ECO sign-off's frozen check
scan                              new flops, if any, join existing chains, whose lengths are read
                                  from the ECO database's own lists
================================  ====================================================================

The ECO sign-off configurations hold the ECO slice's ports, pins, pin order,
outline, clock tree and placement to the base slice's, apart from the
``eco_*`` cells, and the ECO top's ports, pins, outline, clock tree,
placement and netlist to the base top's. The ECO databases are not built
yet, so none of this has been checked on them, and the ECO folder's
figures, the clock tree's sinks and the chain lengths among them, are for
its own hand-off run to give.
