# Brackley-WCB

Brackley-WCB is the store write-combining buffer of one vector cluster, with
ordering fences, built in ASAP7 at 937.5 MHz. It takes stores from the
cluster's vector and scalar store ports, merges them into 64-byte lines held
in eight slices, and drains closed lines to the L2 write port as two 256-bit
beats. An ordering tracker holds fences and acquire-release pairs until older
drains are acknowledged, and L2 snoop invalidations drain a matching line
before they are acknowledged. The design has two levels: the slice partition
`wcb_slice`, hardened once and placed eight times, and the top `wcb`.

![Routed slice: macro row along the south edge, logic above](runs/wcb_slice_routed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless said
otherwise, each with the run that made it (records in `runs/`, listed in
`runs/runs.rst`). The register file has a typical view only, so paths
through it are estimates. No single `make signoff` run yet covers the
committed flow: the slice figures come from the rebuild of the committed
flow at c8a6f9b (record 14) and the experiments on branches merged since
(records 14 to 16), the top's from `make signoff` at a79798e (record 13)
and its rebuild with the flow of this session (record 18).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice: -111.6 ps setup (SS), -13.5 ps hold (FF) extracted on an unclean route; top: routed and extracted -12.2 ps setup, -22.2 ps hold (FF) before its post-route repair | 14, c8a6f9b; 18 |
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
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5 with 289 violations left after 20 passes; top routed on M2-M7 with none | 14, c8a6f9b; 18 |
| SLVT share | at most 32% | slice 0.0% (7 of 28,452 cells); top 0.1% | `make check-targets-*`, ccf5a02, a79798e |
| IR drop | 1% per level | signed off: slice 1.07% VDD, top 2.49% VDD and 2.24% VSS (a79798e); new grid, analysed on the a79798e layout: slice 0.36%, top 0.69% VDD and 2.40% VSS at the slice clock root | 13; 16 |
| Mutants | 85% and 70% caught | top 28 of 30, 18 of 20; slice 27 of 30, 17 of 20 (ECO revision: top 27 and 17, slice 28 and 17) | CI; 17 |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100% | CI |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF OPEN, top SIGNOFF FAIL at a79798e; not rerun since | 13, a79798e |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models
(`make model`), in both revisions; the RTL of both levels, frozen as below,
and the ECO revision as patches whose bench passes at both levels and fails
on the base RTL; the testbench with its reference model, with mutants and
coverage passing at both levels in CI; synthesis, constraints by mode and
level, floorplan, power grid, scan, placement and clock tree of both
levels; the top's global and detailed route (no violations, twice); the
floorplan check, which now measures the ECO room at every stage, and the own
checks for scan shift, four-state reset and store latency, targets and flat
timing, each seen to fail on its bad-input case. Global route is
reproducible: the slice's stage gave the same database at 2 and 4 threads
(record 18).

Open, each listed in `signoff/pending`:

- The slice does not route clean. The committed flow of c8a6f9b, rebuilt
  from its floorplan, stopped at 289 violations after its 20 passes, with
  setup at -111.6 ps extracted, because extraction reads 1.23 times the
  kit's layer capacitance (record 14). Macro bays (record 14), port buffers
  and clock leaves split at the macros (record 15) and the new grid (record
  16) were each judged at global route on their own branch and are merged,
  but the merged flow has not been run past placement.
- The post-route repair stage of both levels (record 18) is new. Its first
  run on the top stopped because extraction in the same session drops the
  router's patches; the mended stage was still routing on both levels at
  landing. On the slice's routed rebuild its setup repair (79 resized cells)
  read +0.4 ps before the router ran, from -111.6 ps.
- Top IR drop on VSS stays at 2.40% at the slice clock root in the top's
  boundary row with the new grid; one row lower read 0.68% (record 16).
- The top has not been signed off since a79798e; its drc and lvs on the
  restreamed GDS have no verdict (two lvs-only runs stopped without one),
  and its levels check needs the slice's own PASS.
- The ECO's database stage and its sign-off have not been written.
  `make handoff` writes the base revision's views from the best routed
  databases, which are not signed off, and stops for the ECO revision,
  whose databases do not exist yet.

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
