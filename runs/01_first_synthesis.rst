First synthesis and the choice of ENTRIES
=========================================

The slice was synthesized with ``make synth-wcb_slice`` (Yosys, slow-corner
RVT and LVT libraries, flops mapped to ``DFFHQNx1``) at several values of
``ENTRIES``, on the slice RTL as it stood before the commit "Slice RTL: match,
allocate, age matrix...". The top was synthesized with the slices as black
boxes.

=======  ======  =======  =====
ENTRIES  cells   buffers  flops
=======  ======  =======  =====
20       16,123  1,322    3,127
24       19,272  1,539    3,427
28       22,188  1,810    3,747
30       23,157  1,926    3,910
31       23,586  1,998    3,993
32       26,219  2,150    4,079
=======  ======  =======  =====

The allowed value nearest 25,000 cells is 32, so ``ENTRIES`` stays at its
planned value. A later build of the same RTL at 32 gave 25,317 cells,
3,137 um2 of cells and 1,147 um2 of macros, with +334 ps of register-to-register
slack at the slow corner with ideal clocks. ABC's count moved between 23,600
and 26,700 across RTL revisions at 32, and the step of about 2,600 cells
between 31 and 32 was not explained.

The top synthesized to 25,645 cells and 5,664 flops, against the plan's
14,000. The specification's size table was corrected to the measured figures.

Not checked: the count after scan insertion and repair, which the placement
runs report.
