Brackley-WCB interface
======================

Brackley-WCB takes stores from a vector cluster's vector store port and its
scalar core's store port, merges them into 64-byte lines and writes the lines
to the L2 write port. This page states everything that you can see at the
ports and registers. It is written so that you can verify the block from it
alone. Where two requests can meet on one address or one resource, it gives
the outcome, or says that the order is free.

Clocks and conventions
----------------------

Every port but APB is synchronous to ``core_clk`` (1.0667 ns, 937.5 MHz). The
APB port is synchronous to ``apb_pclk`` (10 ns), which is asynchronous to
``core_clk``. A transfer on a valid/ready port takes place at the rising edge
at which ``valid`` and ``ready`` are both high. That edge is the transfer's
acceptance edge. Ports named ``*_valid`` without a ``*_ready`` are pulses that
the receiver must always take. Delays are counted in cycles of the port's
clock, from an edge to the first edge at which the output in question is
sampled high.

A line is 64 aligned bytes, named by ``addr[47:6]``. A beat is 32 bytes. Byte
``b`` of a beat is carried on ``data[8*b+7:8*b]`` and is written only where
``mask[b]`` is set. Addresses are byte addresses throughout. A line reaches
``l2w`` when its beat 0 is first offered (``l2w_valid`` high).

Streams
-------

The scalar port carries stream 0 (scalar) and the vector port stream 1
(vector). Ordering requests name the streams that they act on with a two-bit
mask, bit 0 for the scalar stream and bit 1 for the vector stream.

Ports
-----

Store ports (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ===========================================================
Port                    Dir    Meaning
======================  =====  ===========================================================
``vst_valid``           in     vector store offered
``vst_ready``           out    vector store can be accepted (from a register)
``vst_addr[47:5]``      in     32-byte beat address
``vst_data[255:0]``     in     store data
``vst_mask[31:0]``      in     byte enables
``vst_ord[1:0]``        in     ``00`` plain store, ``01`` release, ``1x`` taken as plain
``vst_ord_id[3:0]``     in     release id, read only with ``vst_ord = 01``
``sst_valid``           in     scalar store offered
``sst_ready``           out    scalar store can be accepted (from a register)
``sst_addr[47:3]``      in     8-byte word address
``sst_data[63:0]``      in     store data
``sst_mask[7:0]``       in     byte enables
``sst_ord[1:0]``        in     as ``vst_ord``
``sst_ord_id[3:0]``     in     as ``vst_ord_id``
======================  =====  ===========================================================

A scalar store is placed in its 32-byte beat at lane ``sst_addr[4:3]``. A store
with an empty mask is accepted and merges or opens a line like any other, and
writes no byte.

Ordering port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ===========================================================
Port                    Dir    Meaning
======================  =====  ===========================================================
``fnc_valid``           in     ordering request offered
``fnc_ready``           out    request can be accepted (from a register)
``fnc_kind[1:0]``       in     ``00`` fence, ``01`` acquire, ``1x`` taken as fence
``fnc_stream[1:0]``     in     streams that the request acts on
``fnc_id[3:0]``         in     request id; for an acquire, the id of its release
``fnc_done_valid``      out    a request has completed (pulse)
``fnc_done_id[3:0]``    out    its ``fnc_id``
======================  =====  ===========================================================

L2 ports (south edge)
~~~~~~~~~~~~~~~~~~~~~

======================  =====  ===========================================================
Port                    Dir    Meaning
======================  =====  ===========================================================
``l2w_valid``           out    write beat offered
``l2w_ready``           in     L2 takes the beat
``l2w_addr[47:6]``      out    line address
``l2w_last``            out    second beat of the line
``l2w_data[255:0]``     out    beat data; beat 0 holds bytes 0 to 31 of the line
``l2w_mask[31:0]``      out    byte enables of the beat
``l2w_id[5:0]``         out    write id, the same on both beats
``l2b_valid``           in     write acknowledge (always taken)
``l2b_id[5:0]``         in     acknowledged write id
``snp_valid``           in     snoop invalidation offered
``snp_ready``           out    snoop can be accepted (from a register)
``snp_addr[47:6]``      in     snooped line
``snp_id[3:0]``         in     snoop id
``snp_ack_valid``       out    snoop answered (pulse)
``snp_ack_id[3:0]``     out    its ``snp_id``
======================  =====  ===========================================================

Once ``l2w_valid`` is high it stays high, and the beat's fields stay unchanged,
until ``l2w_ready`` takes the beat (or ``core_rst_n`` is asserted).

APB, clocks, resets and scan (west end and north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ===========================================================
Port                    Dir    Meaning
======================  =====  ===========================================================
``core_clk``            in     core clock, north edge above the top's logic
``core_rst_n``          in     core reset, active low, asynchronous assertion
``apb_pclk``            in     APB clock
``apb_presetn``         in     APB reset, active low, asynchronous assertion
``apb_psel`` ...        in     APB4 requester signals: ``psel``, ``penable``,
                               ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
                               ``pstrb[3:0]``, ``pprot[2:0]``
``apb_prdata[31:0]``    out    read data
``apb_pready``          out    access complete
``apb_pslverr``         out    access error
``scan_en``             in     scan shift, and the clock gates' test enable
``scan_mode``           in     reset control in test (bypasses the reset synchronizers)
``scan_in[28:0]``       in     scan chain inputs
``scan_out[28:0]``      out    scan chain outputs
======================  =====  ===========================================================

``scan_en`` and ``scan_mode`` must be low in functional operation. The 29
chains are listed in the specification's scan section.

Normal operation
----------------

Stores
~~~~~~

Each accepted store is merged into an open line of the same stream, the same
ordering epoch (see below) and the same line address, or it opens a new line.
Within a line, a later store overwrites the bytes that an earlier one wrote.
A line closes on an ordering request of its stream, on a release, on capacity
or on a timeout, and a closed line takes no more stores. A store whose line
address matches only closed lines opens a new line.

A closed line is written to L2 as exactly two beats, beat 0 then beat 1, on
consecutive ``l2w`` transfers. ``l2w_mask`` carries the bytes that stores
wrote into the line, and may be empty for one beat or both. Beats of two lines
never interleave. Each line gets an ``l2w_id`` that is not in use by another
line awaiting its acknowledge.

Two lines of the same stream and line address reach ``l2w`` in the order in
which they were opened. Stores of different streams to the same bytes have no
order at L2 unless an ordering request over both streams lies between them.
Lines to different addresses reach ``l2w`` in any order that the ordering
rules allow.

Acknowledges
~~~~~~~~~~~~

L2 acknowledges each line once on ``l2b``, in any order, at any time after the
line's last beat has been accepted. An acknowledge for an id that has no line
awaiting it is dropped and counted in ``DROPPED_ACKS``; it changes nothing
else. The L2 port rules below are obligations of L2, which the block relies on.

Ordering
~~~~~~~~

Each stream advances through ordering epochs. Every fence, acquire and
release on a stream ends that stream's current epoch. A store belongs to the
epoch that is current for its stream at its acceptance edge. A store accepted
at the same edge as a fence or acquire belongs to the epoch before it.

Fence
   A fence on streams ``M`` returns ``fnc_done`` once every line holding a
   store of a stream in ``M`` accepted before the fence (or at its edge) has
   been acknowledged. No line holding a store of a stream in ``M`` accepted
   after the fence reaches ``l2w`` before then.

Release
   A store with ``ord = 01`` and id ``R`` on stream ``S`` is a release. It goes
   into a line of its own, which takes no other store. It acts as a fence on
   ``S`` placed just ahead of it: neither its line nor any line holding a later
   store of ``S`` reaches ``l2w`` before every line holding an older store of
   ``S`` has been acknowledged. The release is complete when its own line is
   acknowledged. Lines with later stores of ``S`` may reach L2 before the
   release's line.

Acquire
   An acquire with id ``R`` on streams ``M`` holds every line with a store of
   a stream in ``M`` accepted after the acquire until release ``R`` is
   complete. It then returns ``fnc_done``. The release may be accepted before
   or after the acquire. If it has already completed, the acquire returns
   ``fnc_done`` 11 cycles after its acceptance edge, or later while a request
   or release ahead of it on its streams is not satisfied or earlier
   completions wait for the ``fnc_done`` port.

Holds add up: a line is held while any request ahead of it in its stream is
not satisfied. ``fnc_done`` pulses are returned one per cycle, in completion
order. Requests on different streams complete in any order, and requests on
one stream complete in the order in which they were accepted.

A fence with ``fnc_stream = 00`` acts on no stream and returns ``fnc_done`` 3
cycles after its acceptance edge, or later while earlier completions wait for
the ``fnc_done`` port. An acquire with ``fnc_stream = 00`` is taken as an
acquire on the scalar stream.

The cluster must not reuse a release id ``R`` for a second release or acquire
until the acquire with id ``R`` has returned ``fnc_done``. It must not make
release ``R`` wait for acquire ``R``, which would never complete: release ``R``
must not be sent after acquire ``R`` on a stream that the acquire holds, nor
after a fence on the release's stream that also covers a stream the acquire
holds and was accepted after the acquire. At most seven
ordering requests and releases can be outstanding per stream; ``fnc_ready``
and the stream's store port's ``ready`` may fall from four outstanding on. A
request or release is outstanding on a stream until it is complete and every
line of that stream accepted before it has been acknowledged, and a ``ready``
that fell for it returns within 10 cycles of the last of those acknowledges.

Snoops
~~~~~~

A snoop for line ``A`` covers every store to ``A`` accepted before the snoop
or at its edge. ``snp_ack`` is returned once every such store has been written
to L2 by a completed ``l2w`` transfer. A store to ``A`` accepted after the
snoop is not covered, and may stay in the block after ``snp_ack``. A snoop
that matches no line returns ``snp_ack`` 9 cycles after its acceptance edge,
or later while lines whose drain has begun wait for ``l2w_ready``. The block
takes one snoop at a time: ``snp_ready`` stays low from an accepted snoop until
after its acknowledge.

A line that a snoop matches is written ahead of the other closed lines of its
slice, but an ordering hold still applies to it: holds outrank snoops. The two
revisions differ in the stores that a snooped line may still take. The table
counts those stores by their acceptance edges, except that a store that lost
the side bus (see `Flow control`_) counts from the edge after its own, because
it reaches its slice a cycle late. The sentence after the table counts the
same way, and which stores a snoop covers does not change.

==========  ==================================================================
Revision    A line that holds a store covered by the snoop also takes
==========  ==================================================================
base        stores accepted up to 9 cycles after the snoop's acceptance edge
            while it is open, and then it closes
ECO         stores accepted up to the edge after the snoop's acceptance edge,
            and no later store
==========  ==================================================================

A store to ``A`` that the line does not take opens a new line, which the snoop
does not cover. In the ECO revision every store to ``A`` accepted two or more
cycles after the snoop goes to such a line.

Flow control
~~~~~~~~~~~~

``vst_ready``, ``sst_ready``, ``fnc_ready`` and ``snp_ready`` come from
registers and never depend on a ``valid`` in the same cycle. An accepted
store never waits for space: ``ready`` falls early enough. Each stream has
entries reserved for it in every slice, so that lines held for one stream
never stop the other stream's port. The other stream can take a slice's
shared entries, but never the entries reserved for a port's own stream, so
each port's ``ready`` returns as soon as its own stream's lines drain, apart
from the one-cycle drop below.

When a vector store and a scalar store bound for slices on the same side of
the block are accepted at one edge, or a store is accepted while the other
port's store waits for that side, the port that lost the side bus holds
``ready`` low for the next cycle.

With L2 always ready and a stream of full-line vector stores to lines spread
over the slices, as consecutive or random line addresses are, the block
accepts and writes one beat per cycle.

L2 port rules
~~~~~~~~~~~~~

L2 must meet these rules, which the block does not check:

* ``l2w_ready`` and ``l2b`` never wait for any ``snp_ack``.
* Two writes to the same line take effect in the order of their ``l2w``
  transfers, whatever the order of their acknowledges.

Settings and timeouts
~~~~~~~~~~~~~~~~~~~~~

Capacity closing
   Each slice counts the entries that each stream uses there. A store is
   counted for one cycle from the second edge after its acceptance edge (the
   third if it lost the side bus), and a store that opens a line keeps its
   entry counted until beat 1 of that line has left the slice. The slice's
   free entries are its ``ENTRIES`` (32) less the entries that both streams
   use. A stream's free entries in the slice are the 32 less the entries that
   the stream uses and less the larger of 4 and the entries that the other
   stream uses.

   In each slice, the oldest open line is closed whenever the slice's free
   entries fall to ``WATERMARK`` or below. The oldest open line of a stream
   is also closed whenever that stream's free entries in the slice fall below
   18, so that lines are draining before ``ready`` has to fall.
   This second rule keeps the ports from stalling for good at a low watermark
   with no timeout, and keeps the sustained workload at one beat per cycle.
   Capacity closes in one slice are at least three cycles apart.

Timeout
   With ``TIMEOUT`` set to ``T`` above zero, beat 0 of a line that no other
   cause closes is offered between ``T + 12`` and ``2T + 11`` cycles after the
   acceptance edge of the store that opened it, with ``l2w_ready`` high and no
   hold or other line ahead of it. A line that is open when a nonzero
   ``TIMEOUT`` takes effect is offered at most ``2T + 11`` cycles after that
   edge, ``T`` being the new value. If ``TIMEOUT`` was 0 until then, the line
   counts from that edge. With ``T = 0`` lines close by timeout never.

Registers
---------

The registers sit on the APB port. Every access completes in its first access
cycle (``apb_pready`` high), outside the APB reset. An access under way when
``apb_presetn`` is asserted waits with ``apb_pready`` low and completes at most
three ``apb_pclk`` cycles after the pin rises, and a write then takes effect.
An access to an address not listed below, or a write to a read-only register,
completes with ``apb_pslverr`` high, reads zero and changes nothing.
``apb_pstrb`` selects the bytes of a write. ``apb_pprot`` is ignored.

=======  ================  ====  ===========  ==================================================
Offset   Name              Kind  Reset        Meaning
=======  ================  ====  ===========  ==================================================
0x000    ``ID``            RO    0x5743_4201  block identity and version
0x004    ``WATERMARK``     RW    4            bits 5:0, capacity watermark in entries
0x008    ``TIMEOUT``       RW    1024         bits 15:0, line timeout in ``core_clk`` cycles
0x00C    ``STATUS``        RO    0            bit 0: set from a write of ``WATERMARK`` or
                                              ``TIMEOUT`` (or the core's fetch) until the
                                              core's report shows the set taken; bit 1:
                                              core running on fetched settings, reported
0x010    ``DROPPED_ACKS``  RO    0            bits 15:0, dropped acknowledges (saturating)
=======  ================  ====  ===========  ==================================================

Bits 31:6 of a write to ``WATERMARK`` are ignored, and bits 5:0 are held to
the range 1 to ``ENTRIES`` (32): zero becomes 1 and larger values become
``ENTRIES`` (0x40 is taken as 1, 0x7F as 32). Writes go to the APB domain's
registers and are sent to the core as one complete set of settings. The core
uses a new set within 12 ``apb_pclk`` cycles of the write. Reads of
``WATERMARK`` and ``TIMEOUT`` return the settings that the core is running on,
as last reported to the APB domain; a report reaches the APB domain within 12
``apb_pclk`` cycles of the core taking a set. ``STATUS`` bit 1 and
``DROPPED_ACKS`` are reported the same way. A change of ``STATUS`` bit 1 or
``DROPPED_ACKS`` reaches the APB domain within 12 ``apb_pclk`` cycles. No
report is sent while ``core_rst_n`` is asserted, and the first one after it
reaches the APB domain within 12 ``apb_pclk`` cycles of the pin rising.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own clock domain. Both clocks must run during a reset.

``core_rst_n``
   Minimum length: 4 ``core_clk`` cycles. It resets the core domain, which the
   cluster's store and ordering ports and the L2 ports share, so the cluster's
   and L2's agents on these ports must be reset with it. Every buffered line,
   outstanding write id, pending ordering request and snoop is discarded.
   While it is asserted and until the core has fetched a complete set of
   settings from the APB domain, ``vst_ready``, ``sst_ready``, ``fnc_ready``
   and ``snp_ready`` are low, ``l2w_valid``, ``fnc_done_valid`` and
   ``snp_ack_valid`` are low, and ``l2b`` is ignored. ``DROPPED_ACKS`` returns
   to zero. The fetch takes at most 12 ``apb_pclk`` cycles once both resets
   have ended.

``apb_presetn``
   Minimum length: 4 ``apb_pclk`` cycles. It returns the APB registers to
   their reset values and leaves the core running on the settings that it
   holds. While it is asserted ``apb_pready`` is low. Reads of ``WATERMARK``
   and ``TIMEOUT`` show the reset values until the next report from the core,
   and the effective values after it. The next write sends a complete set, with
   the reset value in each setting not written since the reset.

A reset that ends in the middle of a settings transfer or report leaves the
receiving side with either the complete old set or the complete new set,
never a mix.
