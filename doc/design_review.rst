Brackley-WCB design review
==========================

Before design work the plan was reviewed by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. The plan was then fixed, and
the design in the specification carries the fixes below. Each row names the
test or run that covers the finding. The table does not record their
results.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 34 22

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Test or run
   * - R1
     - serious
     - A scalar store waits in the router behind a same-side conflict, and a
       scalar fence is accepted one cycle later. No line holds the store yet,
       so the fence finds nothing to wait for and completes at once. The store
       then lands in an open line that drains only at its timeout.
     - The fence is a marker that follows every store accepted at or before
       its edge through the router and both side buses into every slice. Each
       slice closes the fence's open lines at the marker, and ``fnc_done``
       waits for all eight slices' reports and for every earlier line of the
       fence's streams to be acknowledged.
     - Murphi message model. ``test=fences``: a store, then a fence one cycle
       later, to a far slice under a same-side conflict.
   * - R2
     - serious
     - L2 holds ``l2w_ready`` low while a line's beats wait in the centre's
       skid buffer. A snoop for that line finds no entry, since the slice has
       already freed it, and is acknowledged before the data reach L2. The
       stale write lands after the invalidation.
     - ``snp_ack`` waits until all eight slices have answered and every beat
       granted before the last answer, the matched line's included, has
       completed its ``l2w`` handshake.
     - ``test=snoops``: a snoop to a line whose beats wait in the skid buffer
       under ``l2w_ready`` low. The testbench checks that no ``l2w`` beat of a
       snooped line follows its ``snp_ack``.
   * - R3
     - serious
     - Drain select picks line X, and a store that hits X in the next cycle is
       written after X has been read, so X drains without it and the
       byte-valid clear on reallocation loses it. A store that hits a closed
       line every third cycle keeps it masked from drain select for good, so
       a fence or snoop that waits on it never completes.
     - A closed line takes no merges, and a store that hits only closed lines
       opens a new line for the same address. Drain select masks a line while
       a write to it is in flight, at most two cycles. In the base revision an
       open snoop-pending line takes merges for at most 8 cycles after the
       lookup.
     - Murphi pipeline model. ``test=review``: a merge in the cycle after
       drain select. ``test=fences``: a store every cycle into one line while a
       fence waits.
   * - R4
     - serious
     - A release waits for older stores of its stream that sit in open lines
       that nothing closes. With a long or disabled timeout, the release and
       the stream that its acquire holds wait without bound.
     - A release first sends the marker for its stream, which closes every
       open line of that stream.
     - ``test=acquire``: a release after stores to two open lines, with the
       timeout disabled.
   * - R5
     - serious
     - ``ready`` comes from a register, so a store or release in the fence's
       cycle is accepted before the block can refuse it. Holding stores until
       the acknowledges arrive would take 16 cycles against the 7-cycle bound.
     - Ordering is kept at the drain. Every accepted store is written within
       the bound, and fences, releases and acquires hold only the drains of
       younger lines. A store accepted at the fence's edge counts as older.
     - RTL assertions in the router and the slice hold every store to its
       macros within 7 cycles, in every testbench run.
   * - R6
     - serious
     - A vector line's two beats and a scalar store bound for the same side
       are accepted together. If the scalar store always yields, it is written
       at edge 8, and a queue in a full slice can hold a store for 14 cycles
       or more.
     - Each side bus takes the older store first, and the losing port's
       ``ready`` is low for one cycle. A credit reserves a free entry for every
       accepted store, and ``ready`` needs enough credits in every slice.
     - The store latency assertions, under same-side conflicts in
       ``test=mixed`` and under full slices in ``test=backpressure``.
   * - R7
     - serious
     - ``core_rst_n`` alone in mid-line. L2 pairs the next beat with the cut
       line, late acknowledges retire reused write ids, a pending snoop is
       never answered, and the core's settings fall back to their defaults
       while APB reads the programmed values.
     - The core reset covers the cluster's and L2's agents on its ports.
       Acknowledges for ids with no line outstanding are dropped and counted.
       The core fetches a complete set of settings before any ``ready`` rises.
       The specification gives each reset's effect and minimum length.
     - ``test=core_reset``, ``test=apb_reset`` and ``test=both_resets``: each
       reset alone and both together in mid-traffic, at the minimum length,
       with late acknowledges, from a random start and in each cycle of a
       settings transfer, and an access in the first cycle after each reset.
   * - R8
     - moderate
     - The ECO's refusal must act in the match stage, while its room was
       reserved beside the macros, up to 70 um away from the match logic.
     - The merge enable itself is placed beside the macros, between them and
       the match array, with room and clock-leaf capacity for the ECO there.
       The base design already has a per-entry merge-allowed term.
     - The ECO run on the routed slice: at most 400 cells added or moved.
       This run is still to come.
   * - R9
     - moderate
     - A watermark of 0 with every entry allocated closes nothing, so the
       ports stall until a timeout, or for good with the timeout disabled.
     - Capacity closes the oldest open line when the free entries that no
       store in flight has claimed fall to the watermark, which is held
       between 1 and ``ENTRIES``. A timeout of 0 disables the timeout.
     - ``test=closing``: watermark 0 and ``ENTRIES``, timeout 0 and its
       largest value. ``test=apb``: settings at their extremes.
   * - R10
     - moderate
     - Tags drop three address bits, so a snoop sent to every slice matches
       lines with the same tag in the seven other slices and drains them half
       full.
     - Only the slice whose index equals the hash of the snooped line looks
       it up.
     - ``test=snoops``: a snoop to a neighbouring line held in another slice
       drains nothing.
   * - R11
     - moderate
     - At 82 x 103 um and 52% utilization, 25,000 cells would have to average
       0.09 um2 once the scan flops, tag comparators and macro hold buffers
       are counted.
     - The slice and die outlines are derived from the trial synthesis's cell
       area, with the plan's first estimate as the starting point.
     - The trial floorplan's utilization: 51.7% at the floorplan of an
       86.4 x 106.4 um slice with its scan flops counted, 53.8% placed
       (run records 02 and 07). Sized for its routed area, the
       89.4 x 108.5 um slice is at 47.9% at the floorplan and 52.6% at
       global route (run record 09).

The review also recomputed budgets that held: the pins on each edge, the M6
tracks over the slices, the path from the centre to the farthest slice, the
port budgets with the port registers at the centre, the SRAM read path, the
macro channels and the IR drop per level. Drain select was found to be tight.

Second review
-------------

The fixed plan was reviewed again in the same way. Each of these cases is a
hang or a loss of order, so all six are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 34 22

   * - Case
     - Severity
     - Failing case
     - Fix as built
     - Test or run
   * - 1
     - serious
     - Lines that an acquire holds fill a slice, and the release that would
       free them finds no entry and can never be accepted.
     - Each stream has entries reserved in every slice, and each port's
       ``ready`` depends on its own stream's credits.
     - ``test=acquire``: a directed case.
   * - 2
     - serious
     - Scalar and vector stores to one line merge into a shared line, which
       can hang a release of one stream or let a store slip past a fence of
       the other.
     - Only stores of the same stream and epoch merge, and the order per
       address holds only within a stream.
     - ``test=review``.
   * - 3
     - serious
     - A legal low watermark of 1, with the timeout at 0, lets one stream's
       open lines use up its entries while the slice stays above the
       watermark, and all its stores stop for good.
     - A second capacity rule closes the oldest open line of a stream whose
       free entries fall below its ready level.
     - ``test=closing``.
   * - 4
     - serious
     - In the base revision, a store every cycle into a snooped line keeps a
       write in flight and blocks the line's drain without limit.
     - An open snoop-pending line takes merges for at most 8 cycles after the
       lookup.
     - ``test=snoops``: continuous stores to the snooped line.
   * - 5
     - serious
     - Snoops to lines that a fence holds can deadlock two clusters, or break
       the fence if the snoop is let past the hold.
     - Ordering holds outrank snoops, and the L2 port rules state that
       ``l2w_ready`` and ``l2b`` never wait for ``snp_ack``.
     - The two-block Murphi message model, and ``test=snoops``.
   * - 6
     - serious
     - Two writes to one line are outstanding at L2 with no agreed order, so
       the older data can end up in memory.
     - An L2 port rule states that writes to one line take effect in the
       order of their ``l2w`` transfers.
     - ``test=review``: memory ends with the younger data.

ECO review
----------

The ECO changes the architecture, so its plan was reviewed in the same way.
Unlike the tables above, this one gives each case's status: fixed, already
handled, still open, or wrong. The physical ECO stage, which edits the
signed-off base slice to equal the patched RTL's netlist, has run only to its
global route on an unclean base, so every check that needs its routed
database is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 12 24 22

   * - Case
     - Severity
     - Failing case
     - Status
     - Fix as built, or what remains
     - Test or run
   * - E1
     - serious
     - The plan's frozen table fails on the ECO itself: new clock sinks fail
       ``clock_tree``, new gates fail ``logic``, a swept register fails
       ``placement``, and nothing limits the cells that are moved.
     - fixed, routed run still open
     - ``signoff/wcb_slice_eco.toml`` keeps ports, pins, pin order, outline,
       clock tree and placement, and not ``logic``, which the ECO changes.
       The ECO's own cells, which the stage names ``eco_*``, are no change of
       these, so nothing is excepted, and the ECO adds no flop (E3). The top
       keeps its netlist as well. ``eco/count_cells.py`` sums the cells
       added, moved and resized from the frozen check and fails above 400,
       and a goal holds the same sum.
     - ``make check-eco-cells-cases``: the count fails on a report with 405
       cells. Frozen passes on the ECO edit's database, with 4 cells added
       and none moved, resized or removed (run record 19).
   * - E2
     - serious
     - The placement script removes every partial blockage before
       legalization, so the ECO room (about 28 um2 free) is gone before the
       clock tree and repair, and the floorplan check looks at it only after
       placement.
     - still open
     - This changes the base flow and belongs to the closure work. The ECO as
       built needs room for about 32 reconnected or swapped cells and their
       hold and repair buffers, not for new flops.
     - The floorplan check on the final base database, still to come.
   * - E3
     - serious
     - The lookup sets the snoop-pending bits at the match edge, so the
       planned compare of the snooped line with the match stage's stores adds
       nothing but a loop to the room beside the macros on the one-cycle match
       path.
     - fixed
     - ``eco/rtl.patch`` forms each entry's merge-allowed term from its
       snoop-pending bit alone. The specification's Snoops section says why
       this is one reconnection per entry against the estimate of 60 gates and
       three flops. Timing the match path in the ECO's sign-off is still open
       with E5.
     - Pipeline model ``pipe_eco`` passes without the compare at the RTL's
       timing, and ``pipe_eco_lag_no_inflight`` fails with the marks a cycle
       late. ``make eco-cells``: 21,450 generic gates in both revisions.
       ``test=snoops`` on the patched RTL: stores at the snoop's edge and one to
       five edges after it.
   * - E4
     - serious
     - The reference model lets a snooped line take stores up to 10 cycles
       after the snoop in both revisions, so a store at +4 passes either way
       and an ECO patch that leaves the refusal out still passes the bench.
     - fixed
     - The reference model takes the revision as a parameter, and the ECO's
       bench allows one edge (the store that shares the lookup's slot). The
       interface page states both revisions' rules. The ECO's snoop run adds
       directed stores at every offset from 0 to 5 cycles after the snoop.
     - ``make bench-eco`` passes on the patched RTL. ``make bench-eco-case``
       runs the ECO's bench on the base RTL and fails on the one-edge window.
       ``make ci-eco`` catches 27 of 30 and 17 of 20 mutants at the top, and
       28 of 30 and 17 of 20 at the slice (run record 17).
   * - E5
     - moderate
     - No clean routed base exists, and a further detailed route of the
       unclean one stopped with DRT-1231 on scan-enable pins.
     - still open
     - Both ECO configurations start from the base's signed-off databases
       (``build/wcb_slice/6_final.odb``, ``build/wcb/6_final.odb``) and judge
       the databases that the ECO stage writes under ``build/wcb_slice_eco``
       and ``build/wcb_eco``. On the unclean c8a6f9b base the stage reached
       its global route; its detailed route rerouted every net and was
       stopped in the first pass (run record 19). Until the base is signed
       off and that stage has routed, the ECO's sign-off is open.
     - ``signoff run signoff/wcb_slice_eco.toml`` once the ECO stage has
       written its database.
   * - R10
     - moderate
     - A snoop-hit term that the ECO adds must stay gated by the lookup slice,
       or lines with the same tag in other slices refuse merges and drain.
     - already handled
     - The ECO adds no snoop-hit term. The only one, which sets the
       snoop-pending bits, is gated by the lookup slice in both revisions, and
       the merge-allowed term reads only those bits.
     - ``test=snoops`` on the patched RTL: stores to a neighbouring slice's
       line with the same tag after the snoop merge and are not drained.
       ``test=review``: the base's R10 case.
   * - Notes
     - minor
     - The integration notes said that both revisions have the same clock
       tree.
     - fixed
     - The notes now say that the ECO's sign-off compares the clock tree with
       the base's. The ECO as built adds no flop, but that comparison has not
       run yet.
     - Integration notes, first section.

Raised macro row
----------------

Raising the slice's macro row above a drain band changes the floorplan of
the plan, so the change was reviewed in the same way, from the requirements,
the specification's slice floorplan and the slice's settings, with the global
route of the first trial (s10b in run record 28) for figures. The table gives
each case's status as in the ECO review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 12 24 22

   * - Case
     - Severity
     - Failing case
     - Status
     - Fix as built, or what remains
     - Test or run
   * - F1
     - serious
     - With the valid macro last, all 256 drain data outputs pass under it,
       not the 224 that the settings counted. That needs 14.5 um of M4 at
       17.7 tracks per um, more than the 12.4 um below the foot, and the
       trial's band overflowed under the valid macro.
     - fixed
     - The valid macro alone stands 3.84 um higher, which gives the band
       80 more M4 tracks under it while the logic above the data macros
       keeps its height. The few guides that still cross it, where the
       global router's search kept to the net's box, are moved around it
       before the detailed route. Two fixes were tried before and not kept:
       the band held for the drain alone at global placement (F2), which
       cleared it but crowded the logic above the row, and the whole row's
       foot 3.84 um higher, which starved that logic. The last faults,
       vias in the macros' edge strips, are blocked there, and a rerouted
       net's M5 run leaves the column of a macro's pin edge.
     - Run record 28: 64 units of overflow in the band at global route
       (s10b); none with the band held (s10e), whose detailed route began
       at 33,068 violations against 24,449; 1,095 units in all with the
       higher foot (s10f). Run record 29: 3 to 8 crossing nets against 35
       at global route (E2b and E3 against s10i); E3's route ended at 10
       violations against 16, 8 of them on its three crossing nets. Run
       record 31: with the detour, 4 nets moved over the valid macro and
       the route of E3's global route ended at 2 violations, neither on a
       crossing net (run B). Run record 32: with the edge strips blocked,
       2 on net812 (R1), and none after the repair stage moved its M5 run
       off the pin edge (R1b, R1c).
   * - F2
     - serious
     - The write data pins lie nearer each channel's south mouth than its
       north one, so global placement drew 40% of every store register stage
       (in_data, match_data, write_data) into the band, which was 60% full
       against a plan of about 270 um2 of drain cells.
     - still open
     - Global placement with the band blocked, the drain's cells then
       dropped into it, left 11 store flops there, but the logic above the
       row took the band's share of the area and its detailed route began
       worse (F1). A fence region for the drain stopped global placement
       (GPL-0301). The specification states where the store registers go.
     - Run record 28 (s10b and s10e).
   * - F3
     - moderate
     - The drain pins were spread over the south half of the edge, so 211
       of them lay beside the row and 21 above it, and their wires climbed
       the east bay, some through the valid macro.
     - still open
     - Packing the drain data and mask pins at 0.096 um from the south end
       (1.08 to 28.7 um) was tried and not kept: the repaired global route
       overflowed 288 units against 214, 115 of them over the macros
       against 39.
     - Run record 28 (s10g).
   * - F4
     - moderate
     - The top placed its extra M6 pairs for a row on the slices' south
       edge, so with the row raised one pair lay over the band and the
       macro straps' north ends lay 6.6 um past the last pair.
     - fixed, top run still open
     - The top's power grid finds the row from the slice abstract's macro
       straps and puts the pairs over it. The top has not been rebuilt on
       the raised slice, and its IR drop has not been measured there.
     - On the old slice the script gives the old three pairs from
       7.364 um. The top's IR run, still to come.
   * - F5
     - moderate
     - The drain output registers' clock comes from a gate in channel 2
       whose first buffers feed leaves both below and above the row, and
       the drain registers arrive up to 35.9 ps after the port registers'
       mean at SS, against a balance that only delays early leaves.
     - still open
     - Place the drain's clock gates and first levels in the band, and
       bound late port leaves too.
     - The slice's skew and port latency checks on its routed database.
   * - F6
     - minor
     - The channel comparison still counts every net at the north mouth.
     - fixed, raised valid macro not run
     - The comparison counts each net at the mouth that its routed wires
       cross, or on the side of its other terminals when it ends in the
       channel, and takes each channel's foot and top from its own macro.
       Its density d is 107 to 153 against 175 and 206, above the
       specification's 128 in channels 2 and 4, and d + b is at most 164
       of 246 usable tracks.
     - Run record *Macro channels: planned tracks against the routed
       slice*, sections The raised row and Not checked (s10i's routed
       database). Run s11c, with the valid macro raised alone, has no
       routed database yet.
   * - F7
     - minor
     - Figures in the settings and specification were wrong: the band has
       40 rows (10.8 um), the foot is 126 pitches up, the read data pins
       span 0.1 to 6.2 um above the foot.
     - fixed
     - Corrected.
     - None.
   * - F8
     - minor
     - Utilization at global route is 54.9% (s10b; 54.2% on s10e), against
       52%, since repair and hold cells grew the cell area by 19.6% against
       the 11.5% planned. This predates the change.
     - still open
     - Listed in ``signoff/pending`` with the slice's routed figures.
     - The targets check on the final database.
   * - F9
     - minor
     - The ECO room above the middle macro lies about 67 um from the median
       of the snoop-pending bits' loads that the ECO reconnects. This
       predates the change.
     - fixed
     - The four gates that the edit copied into the room only inverted a
       signal that the base already carries beside their loads' old
       drivers, so their loads move onto those nets and no cell is added.
       A cell that the edit still adds goes to the room's end nearest its
       nets. The route stage straightens the guides of detoured ECO nets.
     - Run record 35: run B on R1c's slice, setup +29.4 ps at SS against
       -91.2 ps with the copies in the room (E1, record 32).

Register files ahead of the flops
---------------------------------

Clocking the slice's register files from the tree's first level, and
ordering each scan chain by clock gate once the tree is built, change the
clock and scan plan of the specification. The cases that the change raises
are listed here from the requirements, the specification's Clocks and Scan
sections and the global routes of run record *Slice: where the routed cell
area comes from*, with each case's status as in the ECO review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 12 24 22

   * - Case
     - Severity
     - Failing case
     - Status
     - Fix as built, or what remains
     - Test or run
   * - C1
     - serious
     - The register files' clock pins hang from one trunk buffer above the
       macro row, and sign-off's clock slew limit at TT is 60 ps. The
       estimate at SS rose from 62 to 72 ps; no routed figure exists.
     - still open
     - The slice's next routed run gives the figure; the trunk can be split
       per macro pair if it is over.
     - Sign-off's clocks check on that run.
   * - C2
     - moderate
     - Clocked about 55 ps earlier, the register files' write paths lose
       that much setup; the inputs kept at least 451 ps at SS at global
       route, and read data leaves the macros earlier.
     - already handled
     - The global route stage's timing shows the margin.
     - Record *Slice: where the routed cell area comes from*, run T6.
   * - C3
     - serious
     - The chains are restitched after the tree, so the chain report, the
       scan shift run and the ECO's chain insertion read a new order. The
       shift simulation has not been run on it.
     - still open
     - The tree stage rewrites the chain report that the scan check reads.
     - ``make check-scan-wcb_slice`` on the next routed run.
   * - C4
     - moderate
     - T6's global route ends with 38 pins over the slew limit on 10 nets,
       against 6 on 2 before; two are flop outputs that now also feed a
       restitched scan input.
     - still open
     - The repair stage sizes slew drivers on extracted wires.
     - The electrical check on the next routed run.

Faults at the ports after the freeze
------------------------------------

Two faults of the frozen RTL were seen at the block's ports in both
revisions. Each needed an RTL change after the freeze, listed here with
its test.

.. list-table::
   :header-rows: 1
   :widths: 5 9 28 12 24 22

   * - Case
     - Severity
     - Failing case
     - Status
     - Fix as built, or what remains
     - Test or run
   * - P1
     - moderate
     - A fence, acquire or release is accepted at edge E and a store of its
       stream to a new line at E+1. The router puts the boundary's marker in
       the slot of edge E+2, which also carries the E+1 store, and the slice
       closed the store's new line with the marker. The line went to L2 with
       no cause of its own, and a later store to it opened a second line. A
       snoop in that slot marked the later store's new line pending in the
       same way.
     - fixed
     - The slot carries ``st_waited``, set for a store that waited one cycle
       for its side bus, the one store of a marker's or snoop's slot that is
       ahead of it. The slice applies the marker and snoop to the slot's own
       store only with that bit, in both revisions.
     - The bench's boundary and snoop cases of the store one cycle after.
   * - P2
     - moderate
     - Full-line vector stores to random line addresses, with L2 always
       ready, ran at 0.96 beats per cycle. With the stream capacity rule at
       ``free_s`` below 8, a burst of new lines into one slice took its free
       entries below ``CREDIT_LEVEL`` before its closed lines drained, and
       ``vst_ready`` fell for every slice.
     - fixed
     - ``DRAIN_AHEAD`` is 14, so the rule closes at ``free_s`` below 18. A
       slice so keeps fewer lines open for merging (specification, Closing).
     - The workload run's random-line phase. The margin sweep of
       ``tests/margin_sweep``.
