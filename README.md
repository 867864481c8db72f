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
committed flow. The slice's figures come from run R1c of record 32: E3's
global route (record 29), the route preparation stage with the macros'
edge strips blocked on M4 (8d774c6) and the route stage (R1), then the
repair stage three times on its own output, as the flow of 8d774c6,
5f80363 and 396402c had it (R1, R1b, R1c), the finish stage, and
`signoff run signoff/wcb_slice.toml` on the result. The top's come from
its repair stage on R1's slice views (T1, record 32), on the route of
record 31's rebuild; older rows name their own runs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice, routed with no violation, repaired and extracted (R1c): +29.4 ps setup at SS (u_ctrl.short_q[2] to u_ctrl.holdoff_q[1]), +0.28 ps hold at FF; every slack item of sign-off passes in both modes at every corner; top on R1's slice views after its repair stage and the hold swaps (T1): +1.8 ps setup at SS, +0.6 ps hold at FF at its finish stage, not yet timed by sign-off | 32, R1c; 32, T1 |
| Throughput | 1 beat per cycle in and out | 1.0000 in, 1.0000 out over the steady window | bench run test=workload |
| Store latency | at most 7 cycles | 6 cycles (four-state run, 512 stores) | `make check-four-state`, ccf5a02 |
| Cells per slice | about 25,000 | 25,366 at `ENTRIES` 32 | 09, 68ac9b1 |
| Top cells | 14,000 planned | 26,427 synthesized, 2,022 of them drain joins (planned size corrected) | 10, 4b97636 |
| Utilization per slice | 52% | 55.2% at global route (E3, the global route that runs R1 to R1c take), 55% at R1's finish stage: missed, since repair and hold cells add about 20% to the cell area against the 11.5% planned | 29, E3; 32, R1 |
| Slice outline | at most 9,800 um2 (89.4 x 108.5 um) | 89.42 x 108.54 um, 9,706 um2 | floorplan, c8a6f9b |
| Top outline | at most 94,500 um2 (830.3 x 112.9 um) | 830.30 x 112.86 um, 93,708 um2 | 13, a79798e |
| Strip aspect | about 7:1 | 830.30 x 112.86 um, 7.36:1 | 13, a79798e |
| Channels between slices | at most 10 um | 5.18 um | 10 |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 1 APB chain of 109, with the slices' 24 chains on the top's pins; shifted through at both levels | `make checks`, a79798e |
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5 with no violation (R1c): the macros' edge strips blocked on M4, 17 violations after 20 passes and 2 after the resume round, all on net812 (R1); the repair stage with net812's M5 run moved off the valid macro's pin edge, 0 (R1b, R1c); top routed on M2-M7: none after its repair stage's reroute of 382 nets on R1's views (T1), none after 8 passes on B's first repair views | 32, R1 to R1c; 32, T1; 31 |
| SLVT share | at most 32% | slice 0.9% (278 of 29,940 cells, s10i's final database); top 0.1% | `make check-targets-wcb_slice`, 29; a79798e |
| IR drop | 1% per level | slice, single-cut grid, routed: 0.421% VDD, 0.375% VSS (R1c); top, routed, with straps reaching the boundary rows: 0.69% VDD, 0.67% VSS | 32, R1c; 24, 4feec39 |
| Mutants | 85% and 70% caught | top 28 of 30, 18 of 20; slice 27 of 30, 17 of 20 (ECO revision: top 27 and 17, slice 28 and 17) | CI; 17 |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100% | CI |
| Sign-off | SIGNOFF PASS at every level | slice, a whole run on R1c: 25 checks pass (lvs, drc, slack, clocks with port skew 35.8 ps, ir, power 44.69 mW, equiv, rtl, gatesim, mutants among them), routing passes every item and failed only on its pending row, now removed; electrical open (4 slew pins on one net), record failed against the row of cbb8cc7 (now a pending row); SIGNOFF FAIL; top not signed off on the new slice; top SIGNOFF FAIL at a79798e | 32, R1c; 13, a79798e |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models
(`make model`), in both revisions; the RTL of both levels, frozen as below,
and the ECO revision as patches whose bench passes at both levels and fails
on the base RTL; the testbench with its reference model, with mutants and
coverage passing at both levels in CI; synthesis, constraints by mode and
level, floorplan, power grid, scan, placement and clock tree of both
levels; the slice's detailed route, with no violation after the repair
stage run again on its own output (record 32, runs R1b and R1c; one pass
of the committed stages from the global route has not been run): its last
faults were M4-M5 vias in the 0.1 um strips between a register file
macro's outline and its M4 obstruction, now blocked, and net812's M5 run
in the gcell column of the valid macro's pin edge, which the repair stage
now moves out; the top's global and
detailed route (no violations, four times); the
floorplan check, which now measures the ECO room at every stage, and the own
checks for scan shift, four-state reset and store latency, targets and flat
timing, each seen to fail on its bad-input case. Global route is
reproducible: the slice's stage gave the same database at 2 and 4 threads
(record 18).

Open, each listed in `signoff/pending`:

- The slice's slew is over 320 ps on 4 pins of one net at every corner
  (net4477, 492.2 ps at SS), a BUFx3 that the repair stage's slew pass
  put in while its net had no wires, now a BUFx24 over 285 um of routed
  wire; the sizing of slew drivers on the extracted wires cleared the
  other 11 pins (R1c). Utilization is 55% against 52%.
- runs/signoff.csv holds the slice's figures of cbb8cc7, so sign-off's
  record check fails on R1c's better setup, hold, wire length and cell
  area; the row is rewritten with `--record` once the slice passes.
- The top's repair stage on R1's slice views rerouted 382 nets with no
  violation and, with the new hold swaps, reads +1.8 ps setup at SS and
  +0.6 ps hold at FF (T1), but 15 pins are over the slew limit at SS, the
  far ends of nets across slice S3 whose global guides run along the
  south margin on M2 and M4 (121 nets reach over 20 um beyond their
  pins). The top has not been signed off on the new slice.
- The top's lvs needs the machine to itself: every run so far was killed
  for memory at 26 to 35 GB beside a detailed route (record 18). Its drc,
  lvs and levels check have no verdict on the new grid.
- The ECO stage (record 19) finds the edit from the two netlists and
  passes sign-off's frozen and equivalence checks. Where a gate would only
  pass on one signal or its inverse, the edit now moves its loads onto a
  net of the base that carries that value, so on R1c's slice it adds no
  cell and moves 32 pins, and the route stage straightens the guides of
  ECO nets that the global route detours. On R1c's slice (record 35, run
  B) the ECO routed its 42 nets with none of the 2 violations left on an
  ECO net, setup +29.4 ps at SS and hold +0.5 ps at FF, both the base's
  own paths; the 2 violations are on base nets that the router moved.
  E1 on B2's slice had four cells in the ECO room and -91.2 ps (record
  32). No signed-off base exists yet to start it from. `make handoff` writes the base revision's views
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
