# Brackley-WCB

Brackley-WCB is the store write-combining buffer of one vector cluster, with
ordering fences, built in ASAP7 at 937.5 MHz. It takes stores from the
cluster's vector and scalar store ports, merges them into 64-byte lines held
in eight slices, and drains closed lines to the L2 write port as two 256-bit
beats. An ordering tracker holds fences and acquire-release pairs until older
drains are acknowledged, and L2 snoop invalidations drain a matching line
before they are acknowledged. The design has two levels: the slice partition
`wcb_slice`, hardened once and placed eight times, and the top `wcb`.

![Routed top on the new grid (record 23, a382952): eight slices in a row, the centre between slices 3 and 4](runs/wcb_routed_new_grid.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless said
otherwise, each with the run that made it (records in `runs/`, listed in
`runs/runs.rst`). The register file has a typical view only, so paths
through it are estimates. No single `make signoff` run yet covers the
committed flow. The slice figures come from its rebuild with the merged
flow at 76835f2 (record 22), the top's from its rebuild at a382952 on the
slice views of ccf5a02 with part of sign-off (record 23), and older rows
name their own runs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice: -20.1 ps setup (SS), -9.0 ps hold (FF) routed and extracted on an unclean route; top: +2.7 ps setup, +0.4 ps hold (FF) after its post-route repair, every slack item of sign-off passed | 22, 76835f2; 23, a382952 |
| Throughput | 1 beat per cycle in and out | 1.0000 in, 1.0000 out over the steady window | bench run test=workload |
| Store latency | at most 7 cycles | 6 cycles (four-state run, 512 stores) | `make check-four-state`, ccf5a02 |
| Cells per slice | about 25,000 | 25,366 at `ENTRIES` 32 | 09, 68ac9b1 |
| Top cells | 14,000 planned | 26,427 synthesized, 2,022 of them drain joins (planned size corrected) | 10, 4b97636 |
| Utilization per slice | 52% | 52.5% at global route | 14, c8a6f9b |
| Slice outline | at most 9,800 um2 (89.4 x 108.5 um) | 89.42 x 108.54 um, 9,706 um2 | floorplan, c8a6f9b |
| Top outline | at most 94,500 um2 (830.3 x 112.9 um) | 830.30 x 112.86 um, 93,708 um2 | 13, a79798e |
| Strip aspect | about 7:1 | 830.30 x 112.86 um, 7.36:1 | 13, a79798e |
| Channels between slices | at most 10 um | 5.18 um | 10 |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 1 APB chain of 109, with the slices' 24 chains on the top's pins; shifted through at both levels | `make checks`, a79798e |
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5 with 292 violations left after 20 passes; top routed on M2-M7 with none | 22, 76835f2; 23, a382952 |
| SLVT share | at most 32% | slice 0.0% (7 of 28,452 cells); top 0.1% | `make check-targets-*`, ccf5a02, a79798e |
| IR drop | 1% per level | slice, new grid on the a79798e layout: 0.36% VDD, 0.24% VSS; top, new grid, routed: 0.68% VDD, 5.27% VSS at a port buffer in the north boundary row | 16; 23, a382952 |
| Mutants | 85% and 70% caught | top 28 of 30, 18 of 20; slice 27 of 30, 17 of 20 (ECO revision: top 27 and 17, slice 28 and 17) | CI; 17 |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100% | CI |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF OPEN, top SIGNOFF FAIL at a79798e; top at a382952, six checks only: grid, power, clocks pass, electrical and ir open | 13, a79798e; 23 |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models
(`make model`), in both revisions; the RTL of both levels, frozen as below,
and the ECO revision as patches whose bench passes at both levels and fails
on the base RTL; the testbench with its reference model, with mutants and
coverage passing at both levels in CI; synthesis, constraints by mode and
level, floorplan, power grid, scan, placement and clock tree of both
levels; the top's global and detailed route (no violations, three times); the
floorplan check, which now measures the ECO room at every stage, and the own
checks for scan shift, four-state reset and store latency, targets and flat
timing, each seen to fail on its bad-input case. Global route is
reproducible: the slice's stage gave the same database at 2 and 4 threads
(record 18).

Open, each listed in `signoff/pending`:

- The slice does not route clean. The merged flow, rebuilt from its
  floorplan at 76835f2, stopped at 292 violations after its 20 passes
  (record 22), although global-route overflow fell from 2,882 to 933 once
  repair's strays were kept out of the macro channels and the strip under
  the macros was closed. Most violations now lie in the logic's middle,
  beside M5 strap pairs whose two via stacks share one gcell column.
  Splitting the pairs (branch s5-straps) was judged at global route only
  and needs the top's M7 to follow. The repair stage's 20 further passes
  ended at 451 violations and then stopped in post-processing on a pin
  without access point (DRT-1231); its retry was still routing at landing.
- The slice's setup after routing is -20.1 ps at SS (from -111.6 ps), and
  global route's timing now tracks extraction within 10 ps (record 22).
- The top's VSS drop is 5.27% in its north boundary row, whose rail no
  strap reaches there; the slice clock root's move did not cure it. The
  top's `scan_mode` input runs unbuffered to the centre (1.76 ns slew).
- The top's lvs needs the machine to itself: every run so far was killed
  for memory at 26 to 35 GB beside a detailed route (record 18). Its drc,
  lvs and levels check have no verdict on the new grid.
- The ECO stage (record 19) finds the edit from the two netlists, places
  4 cells in the ECO room and passes sign-off's frozen and equivalence
  checks on the base of c8a6f9b, but its detailed route on that unclean
  base did not finish. `make handoff` writes the base revision's views
  from the best routed databases (record 21), which are not signed off,
  and stops for the ECO revision.

`runs/signoff.csv` holds the slice's main figures as the sign-off command
wrote them (`signoff run signoff/wcb_slice.toml --record`, commit cbb8cc7);
its record check compares later runs with it. The top has no row yet.

Nothing is signed off.

## RTL freeze

The RTL is frozen at commit 4b97636 (2026-12-24), the drain join chain.
Later RTL changes need a reason from a report, a review or a failing test.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the four-state run with
its bad-input cases, the slice flow to placement with its floorplan and scan
check, the top's synthesis, and `signoff run --early` on both levels. It
needs the installed tools `yosys`, `openroad`, `verilator`, `iverilog`, the
kit's flow platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off.

The ECO revision is kept as patches in `eco/`, which `make eco-rtl` applies to
copies of the frozen RTL and bench in `build/eco`. `make bench-eco` runs its
bench at both levels (about 2.5 minutes), `make ci-eco` adds coverage and
mutants (about 28 minutes on two cores), `make bench-eco-case` shows its bench
failing on the base RTL, and
`make eco-cells` compares the patched slice's synthesis with the base's.

`make signoff` rebuilds both levels to GDS and runs `signoff` on each, then
the own checks (`make checks check-cases`); it takes hours. `make model` runs
the Murphi models and needs Debian's `rumur` package (`apt-get install
rumur`).
