Protocol models
===============

``make model`` ran both Murphi models with rumur 2025.02.02 (Debian), each
variant compiled with ``cc -O2 -mcx16`` and run on 4 threads with a 300 s
limit; the whole set took 17 min 50 s. A variant counts as passed when it
ends as expected: the rules as specified find no error, and each run with one
rule removed fails with the error named for it.

==================================  =================================  ==========  =====
Run                                 Result                             States      Time
==================================  =================================  ==========  =====
messages, cross-cluster fences      no error                           3,347       0 s
messages, acquire and credits       no error                           179         0 s
messages, watermark 1, timeout 0    no error                           55          0 s
messages, mixed streams             no error                           41,842      3 s
messages, one address               no error                           20,320      1 s
L2 waits for ``snp_ack``            liveness violated                  1,304       0 s
snoop drains over a hold            fence order broken                 393         0 s
no per-stream reserve               liveness violated                  263         0 s
no stream close at the ready level  liveness violated                  3           0 s
``fnc_done`` in any order           completion out of order            40          0 s
L2 applies writes in ack order      older data overwrote younger       1,234       0 s
fence between acquire and release   liveness violated                  42,940      3 s
pipeline, base revision             no error                           1,882,980   119 s
pipeline, base, snoop lag 1         no error                           1,988,188   121 s
pipeline, base, 17-cycle bound      no error                           2,503,396   159 s
base without the 8-cycle window     snooped line not drained in bound  2,380,459   139 s
no write-in-flight mask             store lost at the drain read       11,997      1 s
no same-slot snoop bypass           answer before a covered store      192         0 s
pipeline, ECO revision              no error                           691,748     42 s
ECO, snoop lag 1                    no error                           943,196     60 s
ECO, 17-cycle bound                 no error                           2,031,588   133 s
ECO, lag 1, no in-flight compare    younger store merged               7,938       0 s
==================================  =================================  ==========  =====

Findings on the rules as first written, and what followed:

* A store that merges into an open snooped line in the cycle that drain select
  picks it was lost (base revision). The slice delays the read of an open
  picked line by two cycles, which the slice's own tests exercise.
* A snoop in the same slot as the store that opens its line must see that
  line. The slice applies store, marker and snoop in that order within a slot.
* With the pending bits one cycle late, the ECO needs a compare of the snooped
  line against stores in the match stage. This is for the ECO.
* ``fnc_done`` could overtake an older acquire on the same stream. The
  tracker completes a boundary only after the one before it.
* A fence over both streams between acquire R and release R deadlocks; the
  interface now forbids it as a cluster obligation.
* In the base revision a snooped line is drained within 17 cycles of its
  lookup in this model, one marked line at a time.

What the models leave out: one slice per block with 4 entries in the message
model, fixed scenario programs, no epoch wrap, no empty masks, dropped
acknowledges or resets; in the pipeline model 2 entries, releases switched
off (the run with them did not end in 5 minutes), no ordering holds and no
data bytes.
