Top detailed route and first sign-off
=====================================

``make signoff THREADS=6`` at commit a79798e rebuilt the top from its
floorplan to GDS on the views of the routed slice (the slice's stages were
up to date from commit ccf5a02), then ran ``signoff run`` on both levels.

Route and extraction
--------------------

Global routing had no overflow before or after repair. Repair at global
route left setup at +9.7 ps (SS) and hold at +0.4 ps (FF), against the
15 ps hold margin that it was given: the 732 hold buffers that it inserted
had no routes while it timed them (``EST-0026 Missing route to pin
hold9029/A``). Detailed routing on M2 to M7 converged in 14 passes and
64 minutes on 6 threads, with a peak of 17.0 GB::

    passes 0 to 13: 14109 2297 1811 319 122 61 19 10 10 1 1 1 1 0
    [INFO DRT-0267] cpu time = 05:51:28, elapsed time = 01:03:52, memory = 14933.60 (MB), peak = 16991.70 (MB)

After fill and extraction the finish stage read::

    final slow: setup WNS 15.6 TNS 0.0, hold WNS 9.3 TNS 0.0 (ps)
    final fast: setup WNS 257.3 TNS 0.0, hold WNS -2.4 TNS -4.0 (ps)

Sign-off
--------

The top's run passed clocks (port skew and clock slew among them), routing,
gatesim, equiv, power, sdc, constrained, exceptions and corners. It
failed:

=============  ===========================================================  ===========================================
Check          Figure                                                       Cause and fix
=============  ===========================================================  ===========================================
electrical     slew up to 3.7 ns at the synchronizers' SETN pins, 665 pins  one TIEHI and one TIELO for the whole top;
               over at SS; 87 ports reach logic with no buffer              placement now splits them and buffers the
                                                                            ports (commits 80b78b2, 07ec839)
slack          hold -2.4 ps (FF, 3 endpoints); removal -87.2 ps (SS)        hold margin at global route 25 ps; the
               at ``u_core_reset.first`` in shift mode                      clock tree stage delays the core reset into
                                                                            its synchronizer until removal has the
                                                                            hold margin
lvs            the four MY slices one width west in the GDS                 KLayout's DEF reader mirrors a macro
                                                                            without ORIGIN in place; the stream adds
                                                                            ORIGIN 0 0
macros         the abstract differs from the one the layout used (M5)       sign-off reads the top's routing copy
crossings      24 scan-in ports into the slices, unlisted in func           listed as scheme other
structure      8 constant APB read bits, 21 unread APB inputs               listed under allow, with the registers'
                                                                            widths as the reason
ir             VDD 2.49%, VSS 2.24% at S1 and S2 (limit 1%)                 not changed; listed in pending
=============  ===========================================================  ===========================================

KLayout placed each MY slice with its mirror taken about its own origin::

    m90 1807488,8640 (362.448,2.16;451.872,110.7)    S4, which the DEF puts at 451.872

With ``ORIGIN 0 0`` in the slice's LEF, which is LEF's default, the same
DEF streams to ``m90 2165184,8640 (451.872,2.16;541.296,110.7)``. The
slice's macros are MY too, but the register file stays an empty cell.

The removal path starts at the input delay, which the shift SDC takes from
the mean clock arrival (513.7 ps at SS), and ends at a synchronizer
clocked at 583.9 ps, late because the registers' tree is delayed to meet
the slices.

After the fixes
---------------

With the configuration of commit 80b78b2, ``signoff run --only
structure,crossings,macros`` on the same layout passed all three (7, 9 and
7 items). The own checks of the same ``make signoff`` run passed scan shift
at both levels (3 of 3 chains in the slice, 29 of 29 at the top, 38,183
scan flops) and the targets (die 830.3 x 112.9 um, 7.36 to 1; SLVT 0.1% at
the top). Flat timing, with both SPEFs annotated, read slow setup -79.7 ps
(the slice's own paths, in all eight copies), slow hold -1.5 ps and fast
hold -2.4 ps (the top's drain paths). The scan check's two bad-input cases
stopped before they could spoil a chain, because hold repair had put
buffers ahead of scan inputs; they now step over them (commit 07dfea3).

The layout picture ``wcb_routed.png`` is from this run. The top was
rebuilt with the flow fixes at commit 07ec839 in a second build folder; its
global route, after repair with the 25 ps hold margin, read -30.7 ps setup
(SS) and -1.0 ps hold (FF) with no overflow, against +9.7 ps and +0.4 ps at
a79798e, and its detailed route had not finished when this record was
written. That rebuild predates the removal fix of commit aae24b0.

The same layout was streamed again with the mended script, and ``signoff
run --only lvs`` on it was stopped by its own 40-minute limit before it
printed a verdict, so the top's lvs with the mended GDS is unchecked.
