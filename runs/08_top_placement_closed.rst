Top placement closed
====================

Both levels were built in a fresh clone at commit 5bf4424 by ``.ci/run``
followed by ``make place-wcb THREADS=6``.

Cause
-----

In the run of record 07 the drain unit's registers and muxes sat at x = 452
to 615 um, in the east channels and under slices S4 to S6, while the centre
runs from x = 363 to 437 um. They were there already after global placement:
they sit on chains of two-pin nets between the far slices and the port
registers, and such a chain has the same length wherever its cells lie along
it. Legalization then moved repaired cells up to 92 um. Placement blockages
over the slices changed nothing, and a region for the centre was ignored by
the placer.

Fix
---

* Global placement stops at an overflow of 0.25; it diverged (GPL-0305) from
  about 0.21 on in every setting tried, and the cause is not known.
* Every cell with no net to a far slice (S0 to S2, S5 to S7) or to an APB or
  scan port is then moved into the centre's x range before legalization;
  nets of over 32 pins are left out of that test, since the clock net is a
  plain net at this point. Legalization runs after that move and after each
  repair.
* In the drain unit, the skid buffer's next read source is a registered
  one-hot of seven entries, copied per 16-bit group (154 flops) so that no
  select drives more than 16 mux gates.

Figures
-------

==============================  ======================  ===================
Step                            Record 07 (3978214)     This run (5bf4424)
==============================  ======================  ===================
after repair_timing             +0.2 ps                 +0.6 ps
legalization, mean / max move   4.1 / 92.4 um           0.0 / 4.2 um
placed WNS (slow corner)        -353.2 ps               +0.9 ps
placed TNS                      -7,116.3 ps             0
utilization outside slices      35.9%                   35.4%
top cells (synthesis)           25,914                  25,299
die                             805.68 x 110.70 um      803.95 x 108.54 um
==============================  ======================  ===================

The top's four core chains hold 1,424 or 1,425 flops each, and the APB chain
109. The worst top endpoints are now the tracker's ``fnc_done`` queue, about
25 logic levels from ``released_q``, at +0.8 to +7 ps.

The slice in the same run, after the settings and prescaler fix of 5112b86,
synthesized to 25,895 cells and placed at -16.8 ps WNS (TNS -656.7 ps) and
54.0% utilization. Both levels are inside the target of about -53 ps.

These figures use placement parasitics and ideal clocks. The top's margin is
small and repair does most of the closing, so a loss is expected after the
clock tree. Not checked here: hold, the fast corner, and the top's floorplan
check (the check covers the slice). The centre pull-in is a script rule, not
a fence.
