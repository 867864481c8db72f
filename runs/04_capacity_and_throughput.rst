Capacity closing and the sustained workload
=========================  ============================
Capacity rule              Sustained workload
=========================  ============================
open lines, at the level   0.44 beats in, 0.28 out
entries, four ahead        1,024 beats in 1,025 cycles
=========================  ============================

The second figure is from the same smoke test after the change, committed in
"Slice RTL: match, allocate, age matrix...". The project's testbench measures
the figure over its steady window in its workload run.
