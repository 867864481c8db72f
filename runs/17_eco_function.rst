ECO revision: RTL, bench and pipeline model
===========================================

The ECO revision makes a snoop-matched line refuse merges from the cycle of
the match. It is kept as two patches, ``eco/rtl.patch`` and ``eco/tb.patch``,
which ``make eco-rtl`` applies to copies of the frozen RTL and bench in
``build/eco``. The frozen RTL (4b97636) and the base bench are unchanged.

RTL change
----------

In the RTL as built, the snoop lookup runs in the match stage after the slot's
store and sets ``pending_q`` at the edge that ends that cycle. The store of the
next slot therefore already sees the mark, and the only store that the lookup
and a merge share is the one in the lookup's own slot, which is ahead of the
snoop and may merge. The patch sets each entry's merge-allowed term to
``~pending_q[i]`` in place of ``~(pending_q[i] & snoop_expired)``. The 8-cycle
count and its close stay. No compare of the snooped line with the match
stage's stores is built (review case E3), and the snoop-hit term keeps its
lookup-slice gate (R10).

Cells, from ``make eco-cells`` at 12f0b7e (base and patched slice through
``flow/synth.tcl``, then both through ``eco/generic_gates.tcl``):

================================  =========  =========
Figure                            Base       ECO
================================  =========  =========
mapped cells                      25,366     25,138
mapped flops                      4,047      4,047
mapped cell area (um2)            3,136.2    3,148.3
generic gates before mapping      21,450     21,450
================================  =========  =========

The generic gates agree in every kind, so the change is a reconnection of one
gate per entry, 32 per slice, with no flop. The mapped netlists differ by 228
cells because ABC maps the whole slice afresh from a slightly different
network. A fresh synthesis is therefore not the ECO's patch: the ECO stage
must copy only the changed cones, and its count of cells added, moved and
resized comes from the frozen check (``make check-eco-cells``).

Bench
-----

The reference model takes the revision as a parameter (``REVISION``, 0 base,
1 ECO). In the ECO a line that holds a store covered by the snoop may take
stores accepted up to one edge after the snoop, against 10 in the base. The
ECO bench sets it to 1, and its ``test=snoops`` run starts with directed
cases:

* stores at 0 to 5 cycles after the snoop into an open line, each stream, and
  a scalar store at the snoop's edge that loses its side bus and so shares the
  lookup's slot; offsets 0 and 1 must merge, 2 to 5 must open a second line
* a line opened by the store in the lookup's own slot, with a store in the
  next slot (the pipeline model's counterexample below); two lines
* a line in its slice's drain buffer under ``l2w_ready`` low, with stores at
  2 to 5 cycles after the snoop; ``snp_ack`` must wait, two lines
* a neighbouring slice's open line with the same tag, with stores at 1 to 5
  cycles after the snoop; nothing drains before the fence, one line
* a slice of 24 vector lines held by a fence, whose snooped line's refused
  stores must allocate at the credit level while the scalar port still takes
  stores
* the 8-cycle close of a snooped line that an acquire holds, with the line in
  entries 0, 5, 8, 13 and 17: one capacity close, brought on by a merging
  store, must take the next open line, which a later store then finds closed

================================================  ======================================================
Run                                               Result
================================================  ======================================================
``make bench`` (base bench, base RTL)             12 of 12 runs pass
``make bench-eco`` (ECO bench, patched RTL)       12 of 12 runs pass at the top and at the slice, 2 min 21 s
``make bench-eco-case`` (ECO bench, base RTL)     ``test=snoops`` fails, 107 failed checks, 2 min 2 s
================================================  ======================================================

The failing case's first lines:

.. code-block:: text

   BENCH FAIL cycle 684 t=728611: snooped line 0x70c57c9e5780 took a store accepted 2 cycles
     after the snoop, beyond the ECO revision's one-edge window
   BENCH FAIL cycle 700 t=746200: ECO offset 2 vector : line written 1 times, expected 2

On the base RTL stores at offsets 4 and 5 did not merge, because drain select
had picked the line by then. Offsets 2 and 3 and the full-slice case caught it.
The figures above are from 380237a, before the window-close case was added.

Mutants and coverage
--------------------

``make ci-eco`` runs bench, coverage and mutants on the patched RTL at both
levels with two cores. Its first run (12f0b7e) passed the bars but left two
survivors that belong to the ECO: the snoop age counter stuck below 8 (top,
mutant 102) and entry 8's window close stuck off (slice, mutant 18). In the
ECO that close no longer gates merges, so only the choice of a later capacity
close shows it. The window-close case above was written for them, and both
mutants, planted by hand in a copy of the patched RTL, fail ``test=snoops``
with it. The second run, at 50f0182, took 28 min 14 s:

==========================  ===============  ===============  =============  =============
Level                       Mutants, all     Mutants, control  Lines          Branches
==========================  ===============  ===============  =============  =============
``wcb_eco``                 27 of 30         17 of 20          99.8%          99.7%
``wcb_slice_eco``           28 of 30         17 of 20          100%           100%
==========================  ===============  ===============  =============  =============

The bars are 26 of 30 and 14 of 20, and all runs together take 10.3 s (top)
and 13.4 s (slice) of simulation. The survivors left are in logic that the ECO
does not touch: the drain buffer's beat and stream registers, the close pick,
a macro clock pin, the APB reset synchronizer's scan-mode bypass, the write
stage's in-flight mask and a release store's merge term.

Pipeline model
--------------

The model's ECO had closed the marked lines at the lookup, while the
specification only refuses their merges. The RTL follows the specification,
so the model's ECO now does the same (a marked line stays open, is a drain
candidate while open and closes after the 8-cycle count), and the first
reading stays as ``ECO_CLOSE``. ``make -C murphi pipeline-eco THREADS=2`` took
13 min 27 s:

===========================================  ================================  ==========  =====
Run                                          Result                            States      Time
===========================================  ================================  ==========  =====
ECO, refuse only                             no error                          1,778,404   217 s
ECO, lookup closes the line (first reading)  no error                          691,748     85 s
ECO, snoop lag 1                             no error                          1,883,612   228 s
ECO, 17-cycle bound                          no error                          2,147,940   265 s
ECO, lag 1, no in-flight compare             younger store merged              5,844       0 s
ECO without its refusal                      younger store merged              1,061       0 s
===========================================  ================================  ==========  =====

Both counterexamples are the same case: the store of the lookup's own slot
opens the line, and the store of the next slot merges into it. It is the
bench case with two lines above. At two threads the refuse-only runs come
within 75 s of the 300 s limit, so ``make model`` keeps its four threads.
