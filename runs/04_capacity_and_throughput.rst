Capacity closing and the sustained workload
===========================================

A smoke test of the whole top (1,024 back-to-back full-line vector beats with
L2 always ready) carried only 0.44 beats per cycle in and 0.28 out. Probes in
that run showed the centre's credits low in 56% of cycles, while some slice
asked for a drain in only 41%: lines were not closed early enough.

The slice closed a stream's oldest open line only once its free entries,
counting open lines alone, fell below the ready level. A slice therefore held
about 24 open lines, the centre's credit for it sat at the ready level, and
every new line in any slice dropped both ports' ``ready`` for the ten or so
cycles of the close-to-credit loop (drain select, two macro reads, grant,
two beats, credit return).

The rule now counts entries as the centre's credits count them (closed lines
that wait for the drain included) and closes a stream's oldest open line when
its free entries come within four of the ready level, with capacity closes
at least three cycles apart. The interface page states the new rule.

=========================  ======  =====
Capacity rule              in      out
=========================  ======  =====
open lines, at the level   0.44    0.28
entries, four ahead        1,024 beats in 1,025 cycles
=========================  ======  =====

The second figure is from the same smoke test after the change, committed in
"Slice RTL: match, allocate, age matrix...". The project's testbench measures
the figure over its steady window in its workload run.
