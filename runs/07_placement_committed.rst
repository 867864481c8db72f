Both levels placed from committed files
=======================================

Both levels were built in a fresh clone of the repository with an empty
build folder: the slice at commit 8f6c00e with ``make place-wcb_slice
views-wcb_slice synth-wcb check-floorplan THREADS=4`` (13 minutes in all),
the top at commit 3978214 with ``make place-wcb THREADS=6``. The clock is the
1.0667 ns of the specification from the first synthesis on, with scan flops
swapped in at the floorplan and chains stitched after global placement.

==============================  ================  ======================
Figure                          slice             top
==============================  ================  ======================
synthesized cells               25,317            25,914
flops                           4,047             5,664
after repair_timing             -0.3 ps           +0.2 ps
placed WNS (slow corner)        +4.8 ps           -353.2 ps
placed TNS                      0                 -7,116.3 ps
utilization                     53.8%             35.9% outside slices
scan chains                     3 x 1,349 flops   not checked
floorplan check                 all passed        not run (slice only)
==============================  ================  ======================

The slice meets the placed-timing target (WNS no worse than about -53 ps).
The top does not. Its worst paths all run from the skid buffer's read pointer
in the drain unit into the ``l2w`` output register::

    u_drain.read_q[0]/QN    71.7 ps
    BUFx2 (10 loads)        168.4      slew 240 ps
    AND3x1                  311.8
    BUFx2, BUFx2, BUFx2     633.1      three levels of 10 loads
    BUFx2_SL                732.6
    AOI221x1_SL             1004.5     25.5 fF, slew 403 ps
    OA211x2                 1287.3
    OAI22x1 -> l2w_data[67] 1346.2     required 992.9, slack -353.2

The read pointer's decode fans out to about 2,000 mux inputs (seven entries
of 288 bits plus the line's address and id), and legalization then moved
the repaired cells: repair ended at +0.2 ps and detailed placement lost
353 ps. Global placement at 0.70 density leaves top cells over the slices'
edges, which legalization has to move up to 200 um. The fix needs a read
path without the wide decode (a registered one-hot select per byte group, or
a head register loaded from a precomputed next entry) and placement that
keeps top cells off the slices.

Before this run the flow's functional SDC timed the scan ports and scan_en at
the core period across up to 780 um, which took the trial placement to
-861 ps; they are held to the shift period in that mode now (see the SDC's
comments). A false path there left 5,699 endpoints unconstrained, which the
flow's own check stopped on.

Pictures: ``wcb_slice_placed.png`` and ``wcb_placed.png`` in this folder.
