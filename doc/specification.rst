Brackley-WCB specification
==========================

Brackley-WCB is the store write-combining buffer of one vector cluster. It
accepts stores from the cluster's vector store port and its scalar core's
store port, merges them into 64-byte lines held in eight slices, and writes
each closed line to the L2 write port as two 256-bit beats. Fences and
acquire-release pairs between the scalar and vector streams hold younger lines
until older ones are acknowledged, and an L2 snoop invalidation drains a
matching line before it is acknowledged. The block is built in ASAP7 at
937.5 MHz.

This page is the block's specification, with its floorplan and clocking. What
you can see at the ports and registers is stated in the interface page
(*Brackley-WCB interface*), which binds the behaviour described here. The
integration notes (*Brackley-WCB integration notes*) give the views, port
budgets and obligations that matter when you place the block in the SoC.

Levels and units
----------------

The block has two levels. The slice partition ``wcb_slice`` is hardened once
and placed eight times, as S0 to S7 (instances ``u_slice0`` to ``u_slice7``).
The top ``wcb`` holds the eight slices and, in a central region between them,
the logic that they share.

==================================  =====  ==========================================================
Unit                                Level  Function
==================================  =====  ==========================================================
router                              top    port registers, hash, side-bus slots, epoch stamps,
                                           marker and snoop injection
credit counters                     top    credits per slice and stream, behind ``vst_ready``
                                           and ``sst_ready``
ordering tracker                    top    epochs, line counts, released epochs, ``fnc_done``
snoop controller                    top    one snoop at a time, ``snp_ack``
``wcb_drain``                       top    drain arbiter, skid buffer, ``l2w`` output, write ids
``wcb_apb_regs``                    top    APB registers, APB side of the settings transfer and
                                           status report
``wcb_settings_core``               top    core side of both transfers, settings register
``wcb_slice``                       slice  entries, merge and allocate, closing, drain select,
                                           drain buffer, snoop lookup
``wcb_rf64x64``                     slice  wrapper of the macro ``fakeregfile_64x64``, five per slice
``wcb_sync``, ``wcb_reset_sync``    both   two-flop synchronizer, reset synchronizer
``wcb_clkgate``                     both   clock gate wrapper (``ICGx1_ASAP7_75t_R``)
==================================  =====  ==========================================================

The slice's size is set by the parameter ``ENTRIES``, the number of lines per
slice, which is fixed after the first synthesis (see `Sizes`_).

Data flow and pipeline
----------------------

A store is accepted at the rising edge at which its port's ``valid`` and
``ready`` are both high (edge 0), and is captured there in the port register at
the centre. A hash of its line address picks one of the eight slices. The store
then crosses to that slice on the side bus of its half of the strip and is
written into the slice's macros. Because ``ready`` comes from a register and
falls early enough (see `Credits and reserve`_), an accepted store does not
wait for a slice, and no ``ready`` path crosses the strip.

=====  ===========================================================  =======================
Edge   Register                                                     Place
=====  ===========================================================  =======================
0      port register, hash of the line address                      top, centre
1      side-bus launch: one store per side, one-hot slice select    top, centre
2      slice input register                                         slice, inner edge
3      match: tag compare against every entry, merge or allocate,   slice, match array and
       entry index                                                  merge enable
4      write register: address, data, bit mask, enables             slice, beside the macros
5      macros written                                               macro
=====  ===========================================================  =======================

A store is written at edge 5, or at edge 6 if it lost its side bus for one
cycle. The requirements allow 7 cycles, so edge 7 is spare. It is kept for a
retiming stage in case placed timing calls for one, most likely on the side
bus to the far slices. Assertions in the router and in the slice check the
bound on each store, in all testbench runs. Nothing in this path stalls, so
each store that enters a slot is written.

Each side bus carries one store per cycle. When a vector store and a scalar
store wait for the same side, the older one goes first. Between two stores
accepted at the same edge the order is free, since stores of different streams
have no order at L2. The store that waits is sent in the next cycle, and its
port's ``ready`` is low for that cycle, so no store waits twice. A scalar store
is turned into a beat at the router, with its 8 bytes placed at lane
``addr[4:3]`` and the other 24 mask bits clear. Slices see only beats.

Address split
-------------

=============  ==================================================  ==========================================
Field          Bits                                                Use
=============  ==================================================  ==========================================
line           ``addr[47:6]`` (42 bits)                            line address
slice index    ``line[2:0] ^ line[5:3] ^ ... ^ line[41:39]``       selects the slice (XOR fold of 14 groups)
tag            ``line[41:3]``, which is ``addr[47:9]`` (39 bits)   held in the slice's match array
beat           ``addr[5]``                                         beat within the line
lane           ``addr[4:3]``                                       a scalar store's 8 bytes within the beat
=============  ==================================================  ==========================================

The slice gets back the three bits that the tag drops as ``line[2:0] = index ^
fold(tag)``, where the fold runs over the tag's 13 groups. A tag is therefore
unique within its slice, and the slice sends the full line address when it
drains. The XOR fold spreads strided streams of lines over all eight slices.

Data layout in the macros
-------------------------

Each slice has five ``fakeregfile_64x64`` macros (64 words of 64 bits, one
write and one registered read port, a write mask per bit). A read and a write
of one word in one cycle return the old word. Both macro clocks are
``core_clk``.

=======  ========================================  ===========================================================
Macro    Word                                      Contents
=======  ========================================  ===========================================================
D0..D3   ``{entry[4:0], beat}``                    macro Dk holds bytes 8k to 8k+7 of the beat
                                                   (beat bits 64k to 64k+63)
V        ``entry``, zero-extended to 6 bits        bit b is set when byte b of the line holds data
                                                   (bits 0 to 31 beat 0, bits 32 to 63 beat 1)
=======  ========================================  ===========================================================

Stores are written with the macro's bit mask, so no read-modify-write is
needed. A scalar store touches only the data macro of its lane. The first store
to a new line writes the whole V word (mask all ones), which sets the store's
bytes and clears the rest. Later merges write only the valid bits of their
bytes. At the
drain, the V word becomes the beats' ``l2w_mask``, so stale bytes in the data
macros are not sent with their mask bit set.

The slice
---------

Entry state
~~~~~~~~~~~

Each entry holds one line. Its state sits in flops in the address match array
and the age matrix.

===============  =====  ==========================================================
Field            Bits   Meaning
===============  =====  ==========================================================
valid            1      the entry holds a line
closed           1      the line takes no more stores
tag              39     see `Address split`_
stream           1      0 scalar, 1 vector
epoch            3      epoch slot of its stream at the store's acceptance
release          1      the line holds a release store
snoop-pending    1      a snoop lookup matched the line
ticked           1      a timeout tick has passed since the line was opened
age              row    one row of the ``ENTRIES`` x ``ENTRIES`` age matrix
===============  =====  ==========================================================

Merge and allocation
~~~~~~~~~~~~~~~~~~~~

In the match stage a store merges into entry i when all of these hold: the
entry is valid and open, its tag, stream and epoch equal the store's, it is not
a release line, and its merge-allowed term is set. Otherwise the store
allocates the lowest free entry, which the store's credit guarantees, and the
age matrix marks the new line younger than all others. A release store always
allocates, and its line is closed at once.

The merge-allowed term is one bit per entry, present in both revisions. In the
base revision it is set except on a snoop-pending line more than 8 cycles after
its lookup. In the ECO revision it is the inverse of the snoop-pending bit, so
it is clear on a snoop-pending line from the cycle of the match (see
`Snoops`_). The logic that forms the merge enable from
the tag matches and this term is placed beside the macros, between them and the
match array.

A store that matches only closed lines, or lines whose merge-allowed term is
clear, opens a new line for the same address. Two lines of one stream with the
same address always sit in one slice, and oldest-first drain select sends them
in the order in which they were opened.

Closing
~~~~~~~

======================  ===========================================================  ===========================
Cause                   Condition                                                    Lines closed
======================  ===========================================================  ===========================
marker                  a marker in the slot with the stream's ``mk_close`` bit set  every open line of that
                                                                                     stream, the slot's own
                                                                                     store's only with
                                                                                     ``st_waited``
release                 a release store allocates                                    its own line, at once
capacity, watermark     the slice's free entries are at or below ``WATERMARK``       the oldest open line
capacity, stream        ``free_s < CREDIT_LEVEL + DRAIN_AHEAD`` for stream s         the oldest open line of s
timeout                 the line's second prescaler tick                             that line
snoop                   drain select picks an open snoop-pending line                that line
======================  ===========================================================  ===========================

Capacity closes in one slice are at least three cycles apart, which is enough
because a line is allocated at most every cycle and a capacity close is needed
only about once per line drained. ``free_s`` is the number of free entries
of stream s in the slice, as the interface page defines them in its section
*Settings and timeouts*. The slice forms it from its own entry counts in the
way that the centre forms credits (see `Credits and reserve`_).
``DRAIN_AHEAD`` is 14, so a stream closes its oldest open line when ``free_s``
falls below 18. The margin covers bursts of new lines into one slice. A slice drains at the rate given in
`Drain to L2`_, a closed line frees its entry about ten cycles after its close,
and random line addresses can send several new lines to one slice in that time.
Full-line stores to random lines need the 14 entries to keep ``ready`` high.
The margin is taken from merging. With one stream in use a slice keeps at most
10 of its lines open, and with both streams in use the watermark rule closes
lines ahead of the stream rule only for ``WATERMARK`` at 18 or more.
Without it the sustained workload carried 0.44 beats per cycle.
The second rule is needed because the watermark alone can stop a port for good.
With ``WATERMARK`` at 1 and ``TIMEOUT`` at 0, one stream's open lines can leave
fewer than ``CREDIT_LEVEL`` entries for it while the slice as a whole stays
above the watermark, and nothing would close them.

With ``TIMEOUT`` set to T above zero, a prescaler ticks every T cycles. The
first tick after a line is opened sets its ticked bit, and the next tick
closes the line, T + 1 to 2T cycles after the edge at which it was opened.
The interface's bounds, counted at the ports, add the store pipeline and the
drain. A ``TIMEOUT`` of 0 stops the prescaler.

Drain select
~~~~~~~~~~~~

Drain select picks one line per cycle from the age matrix. A line is a
candidate when it is valid, closed or snoop-pending (even while still open),
released for its stream and epoch (see `Ordering`_), has no
write in flight and is not already selected. A write is in flight for at most
two cycles after a line's last merge, since a closed line takes no merges. If
any candidate is snoop-pending, the oldest snoop-pending candidate is picked,
else the oldest candidate. Selecting an open line closes it.

The pick itself, the oldest candidate from the age matrix with lines that
have a write in flight masked out, must close in one cycle. The design review
estimated it at about 805 ps in RVT against about 840 ps available, so it is
one of the tightest paths in the slice. The candidate vector may be
registered a cycle ahead of the pick, provided that a line which takes a merge
in between is not sent without it.

Drain buffer
~~~~~~~~~~~~

After a selection the slice reads beat 0 and beat 1 of the line from D0..D3
and its word from V into the drain buffer, and raises ``dr_req``. On
``dr_grant`` it drives beat 0 and then beat 1 on the next two cycles. The entry
is freed once beat 1 has left the slice. The buffer holds one line. For the
block to write one beat per cycle a slice needs only one line every 16 cycles,
which a single buffer sustains.

Credits and reserve
~~~~~~~~~~~~~~~~~~~

The credit counters at the centre keep, for each slice and stream, the entries
that the stream has claimed: its allocated entries and its stores in flight.
From them,
``credits_s = ENTRIES - claimed_s - max(RESERVE, claimed_other)``. A port's
``ready`` is high while each slice holds at least ``CREDIT_LEVEL`` credits for
that port's stream. A credit is taken at acceptance, once the hash is known.
It comes back through the slice's ``credit_scalar`` or ``credit_vector``
output: at once when the store merges, or when its entry is freed after an
allocation.

=================  =====  ==================================================================
Constant           Value  Meaning
=================  =====  ==================================================================
``RESERVE``        4      entries in each slice that one stream can always claim, whatever
                          the other stream holds
``CREDIT_LEVEL``   4      credits a stream needs in each slice for its port's ``ready``
=================  =====  ==================================================================

``CREDIT_LEVEL`` must cover all beats of one stream that can reach one slice
between the counter read behind ``ready`` and the first edge at which
``ready`` is low. One stream sends at most one beat per cycle, so the level
must be at least the latency, in cycles, of the loop through the counter, the
``ready`` register and the port register. The credit unit's RTL carries the
proof for its registers. The reserve keeps lines held for one stream (for example by an
acquire) from taking the entries that the other stream needs for the release
that frees them.

Side buses and slot format
--------------------------

Each side of the strip has one side bus, which carries one slot per cycle to
the four slices of that side. A slot holds a store, a marker and a snoop, each
with a valid bit. The store goes to one slice, chosen by a one-hot select.
Markers and snoops go to all four slices, and are sent on both side buses so
that all eight slices see them.

=================  =====  ===============================================================
Field              Bits   Meaning
=================  =====  ===============================================================
``st_valid``       4      one-hot slice select of the store
``st_tag``         39     line tag
``st_beat``        1      beat within the line
``st_data``        256    beat data
``st_mask``        32     byte enables
``st_stream``      1      0 scalar, 1 vector
``st_epoch``       3      epoch slot of the store's stream, stamped by the router
``st_release``     1      release store
``st_waited``      1      the store waited one cycle for its side bus
``mk_valid``       1      ordering marker
``mk_close``       2      per stream, close every open line of that stream
``sn_valid``       1      snoop lookup
``sn_line``        42     snooped line address
=================  =====  ===============================================================

A marker or snoop travels behind all stores accepted at or before its edge.
The router puts it in the slots two edges after its acceptance, on both sides.
A store accepted at the same edge is in the slot before, or in the same slot if
it waited for its side bus (``st_waited``). Any other store in that slot was
accepted at the next edge. A slice applies the slot's parts in the order store,
marker, snoop, all in the match stage, and applies the marker and snoop to the
slot's own store only when ``st_waited`` is set.

Ordering
--------

Ordering is kept at the drain, not at the ports. Each accepted store is
written within the bound of `Data flow and pipeline`_, and fences, releases
and acquires only hold the drain of younger lines.

Epochs
~~~~~~

Each stream moves through epochs, numbered by a 3-bit slot in a ring of 8.
Each fence, acquire or release on a stream ends the stream's current epoch at
a boundary. The router stamps each store with the epoch that is current for
its stream at acceptance. At one edge the router applies, in
this order, the release marker of a release store, the store itself, and then
a fence or acquire accepted at the same edge. So a store accepted at the edge
of a fence or acquire belongs to the epoch before it, and a release store
belongs to the epoch that its marker opens.

Each boundary is sent to all eight slices as a marker. At the marker a slice
closes the open lines of the streams set in ``mk_close``, which are the
request's streams for a fence or acquire and the release's stream for a
release. Once
the alloc reports of all stores ahead of the marker have left, the slice
pulses ``mk_done``. A boundary has passed when all eight slices have pulsed
``mk_done`` for its marker. Waiting for all eight reports makes the tracker
count a store that was still on its way to a far slice when the fence arrived
(design review R1).

Line counts and boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker counts the lines in flight for each stream and epoch. A count is
incremented by each ``alloc_valid`` report and decremented by each ``l2b``
acknowledge of a line of that stream and epoch. Epoch e of stream s is done
when the boundary that ends it has passed, its count is zero, and epoch e - 1
is done.

Lines of epoch e + 1 may drain when epoch e may drain and the condition of the
boundary between them holds:

========================  ==============================================  ===================================
Boundary                  Condition for the next epoch                    Completion
========================  ==============================================  ===================================
fence on streams M        every stream of M is done up to this fence      ``fnc_done``
acquire R on streams M    boundary passed, and release R complete         ``fnc_done``
release R on stream S     S done up to this release                       release R, once its own line is
                                                                          acknowledged (no ``fnc_done``)
========================  ==============================================  ===================================

The condition is cumulative, so holds add up along a stream. A fence or
acquire completes when the epochs after it may drain on all the streams that
it names, and ``fnc_done`` then pulses, one per cycle, in completion order. This
keeps requests on one stream completing in the order of acceptance, as the
interface requires, even when a later request's condition holds first. A
release's line is the first line of the epoch that the release opens, flagged
by ``dr_release``. The tracker keeps a completion bit for each of the 16
release ids. It is set when the release's line is acknowledged and cleared when
the acquire with that id returns ``fnc_done``, so an acquire whose release has
already completed completes as soon as its boundary has passed.

Holds that wait on each other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Holds can form a cycle through the cluster's own program, which the block
cannot break. A release R on stream S waits for every earlier request on S.
If one of those requests waits for a line that acquire R holds, neither ever
completes. This happens when release R is accepted after one of these on S:

* an acquire R that names S itself,
* a fence over both streams, accepted after acquire R, that covers a store
  which acquire R holds,
* an acquire on S whose release is held by acquire R.

The cluster must not send such a sequence. The message model keeps one such
case, a fence over both streams ahead of the release, to show the deadlock.

Released-epoch broadcast
~~~~~~~~~~~~~~~~~~~~~~~~

The tracker broadcasts ``rel_scalar[7:0]`` and ``rel_vector[7:0]`` to all
slices from registers, one bit per epoch slot. A line is a drain candidate only
while the bit of its stream and epoch is set.

Slot reuse is a hazard. When the ring wraps, the slot of a retired epoch may
still read 1 in a slice while a line of the new epoch in that slot is opened
there, and that line would then drain past a hold. To avoid this the tracker
clears a slot's bit when its epoch retires, and gives the slot to a new epoch
only after the broadcast latency has passed. With 8 slots a stream can have at
most seven boundaries outstanding. ``fnc_ready``, ``vst_ready`` and
``sst_ready`` fall while a stream has no free slot for a request that could
still be accepted.

Snoops
------

The block takes one snoop at a time. The snoop rides in the slots of both side
buses, behind all stores accepted at or before its edge. In the match
stage, after the slot's store and marker, only the slice whose index equals the
hash of ``sn_line`` looks it up. It marks as snoop-pending each valid line
with that address: open, closed, or in the drain buffer and not yet sent. A
line that the slot's own store opens is marked only with ``st_waited``. The
other slices answer as a slice in which nothing matched, so a line with the
same tag in another slice is not drained (design review R10). A slice pulses
``sn_done`` once all lines marked by the lookup have left it (both beats), or
one cycle after the lookup if none matched.

Snoop-pending lines are picked for the drain ahead of other candidates, but
only once released: ordering holds outrank snoops. A held snoop-pending line
waits for its hold. That wait ends because L2 must not make ``l2w_ready`` or
``l2b`` wait for ``snp_ack`` (the interface's L2 port rules), which the message
model checks across two blocks.

In the base revision a snoop-pending line that is still open keeps taking
merges until drain select picks it, for at most 8 cycles after the lookup.
Without that bound a store every cycle would keep a write in flight on the line
and mask it from drain select without limit. After the 8 cycles its
merge-allowed term clears, the last write lands within two cycles, and the line
is selected as soon as it is released.

In the ECO revision a snoop-pending line refuses merges from the cycle of the
match, and a store that hits it opens a new line, which the snoop does not
mark. The lookup sets the snoop-pending bits at the edge that ends its match
cycle, so the store of the next slot already sees them, while the store of the
lookup's own slot, accepted at the snoop's edge or the next, still merges. The
merge-allowed term is therefore formed from the snoop-pending bit alone. The
line stays open until drain select picks it or the 8-cycle count closes it, as
in the base. Since a snoop-pending line is a drain candidate
while it is open, that close only takes it out of the open lines that capacity
closes choose from.

The requirement estimated the change at about 60 gates and three flops per
slice: a compare of the snooped line with the stores in the match stage, and
flops to carry it into the merge enable. That compare is needed only when the
snoop-pending bits reach the match stage a cycle after the lookup (see `Models
and verification`_), and in this design they do not, so it is not built. The
change then takes the expiry out of each entry's merge-allowed term. Before
technology mapping the patched slice has the base's 21,450 generic gates of
each kind, so the change is one reconnection per entry, 32 per slice, and adds
no flop. After mapping with the base's synthesis script the patched slice has
25,138 cells against 25,366 and 4,047 flops in both, because ABC maps the
whole slice afresh. These figures are from ``make eco-cells`` at commit
12f0b7e. The ECO's cell count is therefore set by the gate-level patch and its
hold and repair buffers, not by a fresh synthesis.

The ECO is applied as a script on the routed base slice. The clock tree,
macros, pins and the top stay as they are, and at most 400 cells per slice are
added, moved or resized, hold and repair buffers included. Where a gate of the
base also feeds the close terms, the merge-allowed loads need a gate of their
own, and that gate only passes on one signal or its inverse. The edit then
moves those loads onto a net of the base that already carries that value, next
to their old driver, so on R1c's slice (run record 35, run B) the ECO adds no
cell and moves 32 pins. A cell that the ECO does add is placed beside the
macros, in room that the base floorplan reserves for it (see `Slice
floorplan`_), at the end of the room nearest the cells it connects to. The
match path, from the input register through the match array and merge enable
to the match register, is timed again in the ECO revision's sign-off.

The snoop controller returns ``snp_ack`` once all eight slices have pulsed
``sn_done`` and all beats granted before the last ``sn_done`` have completed
their ``l2w`` handshake. It takes the drain's count of lines granted at the
last ``sn_done`` and waits until the count of lines written reaches it. This
covers beats that wait in the skid buffer while ``l2w_ready`` is low (design
review R2).

Drain to L2
-----------

The drain arbiter in ``wcb_drain`` grants whole lines, round-robin over the
slices that raise ``dr_req``. A grant is a pulse from a register at the
centre. It reaches the slice's input register one cycle later, the slice
drives beat 0 from its output register in the next cycle and beat 1 in the
cycle after, and each beat reaches the centre's input register one cycle after
it is driven. Beat 0 thus arrives 3 cycles after the grant, beat 1 4 cycles
after it. The arbiter grants at most one line every two cycles, so at most one
beat arrives per cycle. A slice raises ``dr_req`` for its next line as beat 1
of the last one leaves its output register, and can be granted in the cycle
after. One slice sends at most one line every 5 cycles, so the port keeps one
beat per cycle only while lines wait in at least 3 slices.

Each side has one OR-bus. A slice drives zeros on all ``dr_`` outputs unless
it is sending a beat, and the bus is ORed with each slice's outputs in the
channel beside that slice, from the outer slice inwards. The output register
and the skid buffer sit at the centre by the south pins. The arbiter grants a
line only when a write id is free and the skid buffer can hold all beats
granted and not yet written, the new line's two included. The skid buffer
holds at least as many beats as the grant-to-output loop takes cycles, so that
with ``l2w_ready`` high it never holds back a grant every two cycles.

Each line takes an ``l2w_id`` from a pool of 64 at its grant. A table per id
holds valid, stream, epoch and release for the tracker. An ``l2b`` acknowledge
of an outstanding id frees it and decrements the tracker's count. An
acknowledge for an id with no line outstanding is dropped and counted in
``DROPPED_ACKS``.

Slice ports
-----------

Each slice input is registered at the slice's edge, and each output comes from
a register. The slot inputs are registered at edge 2.

==========================  =====  ======================================================================
Port                        Dir    Meaning
==========================  =====  ======================================================================
``core_clk``                in     core clock
``rst_n``                   in     synchronous reset, active low, synchronized at the top
``slice_id[2:0]``           in     slice index, tied at the top
``st_valid``                in     this slice's bit of the store's one-hot select
``st_tag[38:0]``            in     store tag
``st_beat``                 in     beat within the line
``st_data[255:0]``          in     beat data
``st_mask[31:0]``           in     byte enables
``st_stream``               in     0 scalar, 1 vector
``st_epoch[2:0]``           in     epoch slot
``st_release``              in     release store: own line, closed at once
``st_waited``               in     the store waited for its side bus, so it is ahead of the slot's marker and snoop
``mk_valid``                in     marker, applied after the slot's store
``mk_close[1:0]``           in     per stream, close its open lines
``sn_valid``                in     snoop lookup, applied after store and marker
``sn_line[41:0]``           in     snooped line address
``rel_scalar[7:0]``         in     epoch slots of the scalar stream that may drain
``rel_vector[7:0]``         in     epoch slots of the vector stream that may drain
``watermark[5:0]``          in     ``WATERMARK`` from the core's settings register
``timeout[15:0]``           in     ``TIMEOUT`` from the core's settings register
``dr_req``                  out    a line waits in the drain buffer
``dr_grant``                in     pulse: send the buffered line on the next two cycles
``dr_valid``                out    a beat is sent (every ``dr_`` output is zero otherwise)
``dr_line[41:0]``           out    line address
``dr_data[255:0]``          out    beat data
``dr_mask[31:0]``           out    byte enables, from V
``dr_last``                 out    beat 1
``dr_stream``               out    stream of the line
``dr_epoch[2:0]``           out    epoch slot of the line
``dr_release``              out    release line
``mk_done``                 out    pulse per marker, after the alloc reports of all stores ahead of it
``sn_done``                 out    pulse: all lines matched at the lookup have been sent
``alloc_valid``             out    a line was opened
``alloc_stream``            out    its stream
``alloc_epoch[2:0]``        out    its epoch slot
``credit_scalar[1:0]``      out    scalar credits returned this cycle (0 to 2)
``credit_vector[1:0]``      out    vector credits returned this cycle (0 to 2)
``scan_en``                 in     scan shift enable
``scan_in[2:0]``            in     scan chain inputs
``scan_out[2:0]``           out    scan chain outputs (tied low in RTL, stitched by the flow)
==========================  =====  ======================================================================

Clocks, resets and settings
---------------------------

Clocks
~~~~~~

=============  ======================  ===============================================  ==========================
Clock          Period                  Drives                                           Pin
=============  ======================  ===============================================  ==========================
``core_clk``   1.0667 ns (937.5 MHz)   everything but the APB domain, and both clocks   north edge, above the
                                       of every macro                                   centre
``apb_pclk``   10 ns, asynchronous     APB registers and the APB side of both           west end
                                       transfers
=============  ======================  ===============================================  ==========================

The core clock tree drives the centre's registers and the clock pin of each
slice, which sits at mid-height on the slice's inner edge. Each slice's tree
starts at that pin. In ``shift`` every clock runs at 10 ns.

In a slice the register files are clocked ahead of the flops. Their one view
asks for 50 ps of hold at every corner, so their clock pins hang from the
tree's first level below the pin, the net that feeds the clock gates, and
not beside a leaf. At FF their clock arrives about 55 ps earlier than at the
flops' level, and their inputs keep over 450 ps of setup slack at SS.

Resets
~~~~~~

Each reset is asserted asynchronously and released through ``wcb_reset_sync``
in its clock domain, two edges after the pin rises. All other flops have a
synchronous reset, because ASAP7's scan flops have no asynchronous one, so
both clocks must run during a reset. With ``scan_mode`` high the reset
synchronizer passes the pin straight through, so that scan capture controls
the reset.

================  ==================  ====================================================================
Reset             Minimum length      Effect inside the block
================  ==================  ====================================================================
``core_rst_n``    4 ``core_clk``      clears the router, credits, tracker, snoop controller, drain,
                  cycles              the core side of both transfers, and all slices. All buffered
                                      lines, write ids, ordering requests and snoops are discarded. No
                                      ``ready`` rises until the core has fetched a complete set of
                                      settings.
``apb_presetn``   4 ``apb_pclk``      returns the APB registers to their reset values and clears the APB
                  cycles              side of both transfers. The core keeps running on the settings it
                                      holds.
================  ==================  ====================================================================

The interface page gives what you see at the ports during and after each
reset. Each minimum length is set by what the reset must clear, which lies in
its domain alone. The synchronized reset stays low for the pin's pulse and
two more edges, and one edge in reset clears all registers of the domain,
pipelines and handshake state included. Four cycles leave margin for an
assertion that lands anywhere in a cycle. Neither reset has to clear the other
domain, because the handshakes below recover from a reset of either side
alone.

Settings transfer and status report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``WATERMARK`` and ``TIMEOUT`` are written in the APB domain and sent to the
core as one 22-bit set (``{timeout, watermark}``) by a four-phase request and
acknowledge through ``wcb_sync``. The data sit in a transfer register that
holds still while the request is high, and the core loads all of it on the
request's synchronized rise. The core reports ``{DROPPED_ACKS, STATUS,
timeout, watermark}`` (40 bits) back to the APB domain in the same way.

After a reset of either side, the sender of each transfer waits until it sees
the acknowledge low before it raises a request, and the receiver loads only on
a request that it sees rise. A reset of one side at its minimum length can
therefore leave no handshake stuck and no set mixed. After ``core_rst_n`` the
core raises its fetch request, and the APB side answers with a complete set.
``settings_valid`` then enables the ``ready`` outputs.

One handshake takes about 8 ``apb_pclk`` cycles, most of them in the two
passes of the acknowledge through the APB domain's synchronizer, of up to 3
cycles each. The core side takes a fraction of an ``apb_pclk`` cycle. A write
that meets a transfer in progress waits for it, and the core takes the new set
within about two cycles of its request, about 10 cycles after the write. A
report that waits for one in progress reaches the APB domain within about 11.
Both keep within the interface's bound of 12 ``apb_pclk`` cycles.

Scan and clock gating
---------------------

All flops except the synchronizers' are scan flops. Chains stay within one
level and one clock domain, hold about 1,500 flops or fewer each, and do not
end on a synchronizer's first stage. The flow stitches the chains by location after
placement. Once the clock tree is built, it orders each chain by clock gate,
so that a chain passes from one gate's branch to another's only a few times:
neighbours behind different gates were clocked up to 51 ps apart at FF, and
their scan inputs needed hold buffers. Each slice's chains are wired to pins of the top, which has 29
chains in all.

=================  ====================  ========================================
Chains             Level, domain         Flops
=================  ====================  ========================================
0 to 23            slices, ``core_clk``  slice k holds chains 3k to 3k + 2
24 to 27           top, ``core_clk``     the top's core flops
28                 top, ``apb_pclk``     the APB domain's flops
=================  ====================  ========================================

The top's ``scan_in[28:0]`` and ``scan_out[28:0]`` carry the chains, with
``scan_en`` for scan shift and the clock gates' test enable, and ``scan_mode``
for reset control in test (it bypasses the reset synchronizers). Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``wcb_clkgate``.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

All signal pins of the slice are on its inner edge, the east edge of its
outline, on M4. The clock pin sits at mid-height on that edge. The five
macros stand upright in a row near the south edge, mirrored (MY) so that
their pins, all on one 28 um edge on M4, face the inner edge: the four data
macros, then the byte-valid macro next to the inner edge, beside the drain
mask's pins. The data macros' foot stands 12.384 um above the die's south
edge, and the band below it (40 rows under the macros' halo) holds the
drain buffer and output registers. The valid macro stands 3.84 um higher
(foot 16.224 um), since every drain data output passes under it: the band
there carries 353 nets, and with the macro at the row's foot the global
route took drain outputs across it (the run record *Slice: the single-cut
route's end, and repairs before the route*). Each macro's read data pins are the lowest
quarter of its pin edge, so the read data leaves each channel by the
channel's south mouth into that band, and the drain outputs run east in it,
under the row, to the drain pins low on the inner edge. The write mask,
addresses, enables and clocks enter by the channel's north mouth. The write
data pins lie just above the read data, nearer the south mouth, and global
placement puts about 40% of the store registers in the band (the run
record *Slice: the macro row raised above a drain band*). With the row on
the south edge every drain output ran east through the band just above the
row, which was full, and the router took nets across the macros (the run
record *Slice: the band above the macro row, and the ways round the macros
tried*). Each macro has a channel on its pin side. The input registers lie
along the inner edge. The merge enable and write register lie just above
the macro row, between the macros and the match array. The match array,
age matrix and control fill the region above.

Each data macro has 208 signal pins: 64 bits each of write data, write mask
and read data, two 6-bit addresses, two enables and two clocks. The write
mask repeats each byte enable over its byte's eight bits, so the 64
write-mask pins share nets: in the routed slice they were driven by 32
nets, and a data macro's channel carried 175 nets, the valid macro's 206
(the channel comparison in the run records). Size a channel from its track density, as in the reference document
*Channel Routing: Tracks and Doglegs* (sections Principles and Mechanisms, and
Applications and Interdisciplinary Connections):

1. Order the logic's pins along the channel in the macro's pin order, so
   that the vertical constraint graph has no cycle and no dogleg is needed.
2. Take the channel density d as the largest number of nets that cross one
   cross-section of the channel. With every net leaving at the north end,
   d = 175 (206 at the valid macro). Since the row was raised, the read
   data leaves at the south end, and the write data at either. Counted at
   the mouth that each routed net uses, d was 107 to 131 at the data
   macros and 153 at the valid macro, where most nets end on cells in the
   channel (the channel comparison in the run records). The channels keep
   the width sized for 175 and 206.
3. Add the tracks b that power straps block at that cross-section. The
   reference's lower bound is then d + b tracks.
4. Divide by the vertical tracks per um of the channel's routing layers. M3
   (36 nm pitch) and M5 (48 nm pitch) give 48.6 tracks per um, so 175 nets need
   about 3.6 um before straps, and 206 about 4.2 um.
5. Add room at the pins for about five hold buffers per macro input, which the
   macros' 50 ps hold time needs at every corner when they are clocked at the
   flops' level. Clocked ahead of the flops (see `Clocks`_), their inputs need
   none, and the room stays.

The planned tracks of each channel are compared with its routed overflow in
the run records.

Room for the ECO is reserved beside the macros, next to the merge enable. It
takes the cells that the ECO may add or move at the slice's utilization. The
ECO as built adds no flop (see `Snoops`_), but the clock leaves there keep
spare capacity in case a later change needs one.

Top floorplan
~~~~~~~~~~~~~

The die is a strip about seven times as long as it is high. Its height is set
by the vector cluster to the north and the L2 to the south. Four slices sit on
each side of a central region that holds the top's logic: S0 to S3 to the west
in R0, and S4 to S7 to the east in MY, so that the inner edge of each slice
faces the centre. Store and ordering ports are on the north edge and L2 ports on the
south edge, next to the centre. APB and scan are at the west end.

Channels between slices are at most 10 um wide. They hold the OR-bus joins,
the side buses' repeaters and drops to each slice's pins, and the top's power.
The side buses run over the slices on M6, the only horizontal layer above a
slice:

===============================  ==================
Signals per side                 M6 tracks (plan)
===============================  ==================
store slot                       about 340
drain OR-bus                     about 330
snoop                            about 50
control, APB and scan            about 220
total                            about 940
available after M6 power straps  about 1,380
===============================  ==================

From the centre to the farthest slice is about 290 um, about 510 ps with
repeaters, which fits the one cycle from edge 1 to edge 2.

Sizes
~~~~~

The sizes below were set by the first synthesis. The outlines follow from the
synthesized cell area at 52% utilization, cells and macros counted. Taps, the
clock tree, hold buffers and repair add 11.5% to the scan netlist's cell area
by the routed slice, so the slice's core is sized for that grown area, and
the routed slice is at 52%. Sized from the scan netlist's own area, the slice
came to 56.9% at global route, and its detailed route on M2 to M5 did not
converge. The slice height H is chosen so that the strip comes out about 7:1
with eight slices, a centre region, six channels and margins, which gives
H = (8 W + 43 um) / 7. The first estimates are the plan's, made before any
synthesis. The measured figures come from synthesis at the slow corner with
scan flops swapped in (slice) and from the floorplans at commit 68ac9b1.

==============================  ==================================================  ======================  =======================
Size                            Derivation                                          First estimate          Measured
==============================  ==================================================  ======================  =======================
``ENTRIES``                     nearest 25,000 cells per slice, 20 to 32            32                      32
cells per slice                 synthesized                                         25,000                  25,366
flops per slice                 synthesized                                         about 3,450             4,047
slice cell area A               after the scan swap                                 about 3,560 um2         3,431 um2
slice core area                 (1.115 A + 5 x 234.1 um2) / 0.52                    about 9,100 um2         9,611 um2
slice outline W x H             W from the core area and the strip's aspect         85 x 107 um             89.4 x 108.5 um
top cells                       synthesized, slices apart                           14,000                  26,427
die                             (8 W + centre + channels + margins) by              790 x 112 um            830.3 x 112.9 um
                                (H + margins)
==============================  ==================================================  ======================  =======================

The slice's size matches the plan, but it has about 600 more flops than
planned. Three 288-bit store stages (input, match and write registers) are
needed because a store enters every cycle with no stall, and the drain's
output register holds the OR-bus at zero between beats.

The top has almost twice the plan's 14,000 cells, with 5,660 flops. The
drain unit (skid buffer, centre input register, output register and the
64-entry write-id table) and the ordering tracker take most of it. The plan's
estimate for the top is corrected to 26,000 cells, and the centre region is
73 um wide instead of 45 um, sized from this area at 50%. The whole design is
then about 8 x 25,400 + 26,400, or about 230,000 cells, against the planned
215,000.

Each macro is 8.36 x 28 um (234.1 um2). The cell area of the first estimate is
what 52% of the plan's outline leaves once the macros are counted.

Power
-----

=======  ================================================  =================================
Level    Grid                                              Supply pins
=======  ================================================  =================================
slice    M1 and M2 rails, M5 straps every 5.4 um, joined   M5 straps, both kinds
         to the macros' M4 rails, and M5 straps every
         2.16 um over each macro
top      M1 and M2 rails and M5 straps in the top's rows,  M7 straps, both kinds
         M6 straps across the strip, M7 straps every
         10.8 um and over every slice supply pin column
=======  ================================================  =================================

Static IR drop is at most 2% per rail in total, with each macro taken at
2.5 mW (an estimate). It is shared out as 1% inside the slice, from its M5
pins to its cells, and 1% at the top, from the M7 pins to the slices' M5 pins.
The budget is split because the two drops add along one path, and each level
is signed off alone.

Grid derivation
~~~~~~~~~~~~~~~

The sign-off analysis feeds each level at its supply pins on their top layer
and takes the cells' power from the workload. It adds the 2.5 mW to each
macro's own Liberty power, so a macro draws 7.69 mW, 11.0 mA at 0.7 V, and the
five macros take 55 mA of a slice's 63.1 mA (44.2 mW). At the top each slice
is one instance whose current enters at both ends and the middle of every
supply pin. The top's own cells draw 23.7 mA (16.6 mW). One percent is 7 mV.

Each path below is the worst one of its level, read node by node from the
analysis network. The figures come from the run record *Power grid: IR drop
at both levels*, where the new grids were built on the routed databases of
commit a79798e.

=======================  ==============================  ================  ===================================  ================
Path (VDD)               Element and resistance          Before            Change                               After
=======================  ==============================  ================  ===================================  ================
slice, macro rail        M4 rail 0.096 um, 5.1 ohm/um,   3.9 mV            a strap within about 1 um of any     2.3 mV
                         from the macro's middle to                        point on a rail
                         the nearest strap
slice, macro rail        V4 under a 0.12 um strap,       3.6 mV            V4 under 0.216 um straps, two        0.3 mV
                         5.9 ohm, one strap a macro                        straps a rail on each side
                         (the other meets
                         ``data_macro[3]`` at its edge)
slice, total             limit 7 mV                      7.5 mV (1.07%)                                         2.5 mV (0.36%)
top, slice pin           M5 pin 0.12 um, 3.9 ohm/um,     5.6 mV            an M6 pair just inside each slice    1.1 mV
                         1.2 um from its end to the                        edge
                         first M6 strap
top, slice pin to M6     V5, 0.74 ohm                    0.8 mV            more M6 pairs over the macro row     0.8 mV
top, M6                  M6 0.288 um, 1.3 ohm/um, up     9.8 mV            an M7 pair over every slice pin      1.4 mV
                         to 10.8 um to an M7 strap                         column
top, M6 to M7            V6, 0.29 ohm                    1.2 mV                                                 0.4 mV
top, total               limit 7 mV                      17.4 mV (2.49%)                                        see the record
=======================  ==============================  ================  ===================================  ================

The routing tracks that the grids take are:

=========================================  ==============================  ============  ============  =============================
Layer and place                            Straps                          Before        After         Signal use (routed, a79798e)
=========================================  ==============================  ============  ============  =============================
slice M5 over the logic                    0.12 um pair every 5.4 um       8%            8%            36%
slice M5 over the macros                   0.216 um pair every 2.16 um     8%            31%           under 1%
top M6 over a slice (1,695 tracks)         0.288 um pairs                  10 (8%)       14 (11%)      49% (side buses)
top M7 over a slice (1,397 tracks)         0.544 um pairs                  6%            30%           under 1%
top M7 elsewhere                           0.544 um pair                   every 21.6    every 10.8    2%
                                                                           um (6%)       um (13%)
top M5 in the channels and centre          pair every 5.4 um               0.12 um (9%)  0.216 um      10%
                                                                                         (13%)
=========================================  ==============================  ============  ============  =============================

A strap blocks its width, the wide-metal spacing on both sides and one wire
width. The side buses keep about 1,500 of M6's tracks over a slice against
the plan's 940 nets.

Timing and sign-off
-------------------

Both levels are signed off in two modes:

=========  ====================================================  =========================================
Mode       Clocks                                                Corners
=========  ====================================================  =========================================
``func``   ``core_clk`` 1.0667 ns, ``apb_pclk`` 10 ns            SS (0.63 V, 100 C) setup and hold,
                                                                 FF hold, TT power and IR drop
``shift``  every clock 10 ns, ``scan_en`` high                   SS setup and hold, FF hold
=========  ====================================================  =========================================

=========================  ============================================
Target                     Value
=========================  ============================================
clock uncertainty          35 ps setup, 8 ps hold
on-chip variation          5% derate, early and late
SLVT cells                 at most 32% at each level
routing layers             slice M1 to M5, top M1 to M7
=========================  ============================================

The port budgets of the top are given in the integration notes. The slice's
port budgets come from the top's floorplan. Sign-off does not check that the
two levels' budgets agree, and the top counts a slice only through its Liberty
views, so a project script times both levels flat. The slice's Liberty views
are written one corner per session, since a session with several corners
loaded gives the fast view the slow clock-to-output.

Models and verification
-----------------------

Ordering and snoops are the block's main protocol, so they are model-checked
in Murphi before the tracker's and the slice control's RTL is written. The
message model covers stores per stream, fences, releases, acquires, drains,
acknowledges in any order and snoops, for two blocks sharing an L2, and treats
a message that a state does not expect as an error. The pipeline model follows
one slice cycle by cycle, with its match, drain select and snoop lookup and
only the stalls and bypasses described above, in both revisions, with the
revision as a constant. Both check
ownership, data, order and deadlock at the smallest size at which requests
collide, and ``make model`` runs them. Each counterexample becomes a testbench
case.

The models found these cases in the rules as first written, and the design
follows the decision given for each:

* An open snooped line picked for drain in the cycle in which a store merges
  into it loses that store (base revision). The slice reads an open picked
  line two cycles later, after the merge has been written.
* A snoop in the same slot as a store accepted at its edge, which waited for
  its side bus, must find the line that the store opens, so a slot's store,
  marker and snoop are applied in that order.
* ``fnc_done`` of a request may not overtake an older request on the same
  stream, so a boundary completes only after the one before it.
* A fence over both streams between acquire R and release R, or an acquire
  ahead of its release on the release's own stream, never completes. The
  interface makes this a cluster obligation.
* If a snoop's pending marks reach the match stage a cycle late, the ECO
  revision must also compare the snooped line with the stores in the match
  stage. The compare must leave out a line that the lookup's own slot opened
  for a store that did not wait, or a second line of that address opens
  beside it and can be sent first. The base revision needs no such compare.
  The RTL sets the marks at the lookup's own edge, and at that timing the ECO
  passes without the compare, so it is not built. Without its refusal the ECO
  fails at once: the store of the slot after the lookup merges into a line
  that a store which waited into the lookup's own slot opened.
* The pipeline model first closed the marked lines at the lookup in the ECO
  revision, while this specification only refuses their merges. The RTL
  follows the specification, and the model's ECO run now does too: a marked
  line stays open, is a drain candidate while open, and closes after the
  8-cycle count. The first reading passes as well, so the two differ in when
  a marked line leaves the open lines, not in what reaches L2.
* With the 8-cycle window, a snooped line is answered within 17 cycles of its
  lookup in the pipeline model, one marked line at a time, in both revisions. Without the window,
  a store to the line every third cycle keeps it from the drain for ever.

Removing any one of the rules (L2 never waits for ``snp_ack``, holds outrank
snoops, the per-stream reserve, the close at the ready level, in-order
``fnc_done``, L2 applying writes to one line in ``l2w`` order) gives a
counterexample in the message model, so each is needed. The message model has
one slice of four entries per block and fixed scenario programs; the pipeline
model has two entries and no releases, because with three entries or with
releases it did not finish within five minutes.

The self-checking testbench is written from this specification and the
interface page, and checks against a reference model of the visible
behaviour. Its sustained workload, a stream of full-line vector stores with L2
always ready, prints ``FIGURE in_beats_per_cycle`` and ``FIGURE
out_beats_per_cycle``, each over its steady window, and the goal is at least
0.99 for both.
