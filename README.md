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
committed flow. The slice's route and routed timing come from run E3 of
record 29 (the slice flow of 2818b03 from the floorplan, then the finish
stage on the route with no repair stage; the flow as merged differs from
it only in the repair stage), its sign-off figures from the same record's sign-off of
E3's route and of run s10i's (the flow of 43f55ca); the top's from its
rebuild with the boundary-rail and port fixes (record 24, 4feec39) on the
slice views of ccf5a02, its route on the raised slice from record 29;
older rows name their own runs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice, routed and extracted (E3, 10 routing violations, no repair after the route): +7.9 ps setup (SS), +0.5 ps hold (FF); every slack item of sign-off passes but shift-mode hold at FF, -1.2 ps at one input register (timeout_q[3]); top: +2.7 ps setup, +5.2 ps hold (FF) after its post-route repair, every slack item of sign-off passed (record 24); on the raised slice, before repair: -135.2 ps setup, -88.5 ps hold (FF), the clock trees then balanced at both corners (record 30) | 29, E3; 24, 4feec39; 29; 30 |
| Throughput | 1 beat per cycle in and out | 1.0000 in, 1.0000 out over the steady window | bench run test=workload |
| Store latency | at most 7 cycles | 6 cycles (four-state run, 512 stores) | `make check-four-state`, ccf5a02 |
| Cells per slice | about 25,000 | 25,366 at `ENTRIES` 32 | 09, 68ac9b1 |
| Top cells | 14,000 planned | 26,427 synthesized, 2,022 of them drain joins (planned size corrected) | 10, 4b97636 |
| Utilization per slice | 52% | 55.2% at global route (E3), 54.9% on s10i's final database: missed, since repair and hold cells add about 20% to the cell area against the 11.5% planned | 29, E3 and s11a |
| Slice outline | at most 9,800 um2 (89.4 x 108.5 um) | 89.42 x 108.54 um, 9,706 um2 | floorplan, c8a6f9b |
| Top outline | at most 94,500 um2 (830.3 x 112.9 um) | 830.30 x 112.86 um, 93,708 um2 | 13, a79798e |
| Strip aspect | about 7:1 | 830.30 x 112.86 um, 7.36:1 | 13, a79798e |
| Channels between slices | at most 10 um | 5.18 um | 10 |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 1 APB chain of 109, with the slices' 24 chains on the top's pins; shifted through at both levels | `make checks`, a79798e |
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5: with the valid macro standing 3.84 um higher than the raised row, 45 violations after 20 passes and 10 after the resume round, 8 of them on the three nets whose global guides cross the valid macro; with it at the row's foot 127 and 16 (s10i); top routed on M2-M7: on the raised slice's views none after 6 passes (s10i's) and 7 (E3's); on older slice views none in 8 and 9 passes | 29, E3 and s10i; 24; 25 |
| SLVT share | at most 32% | slice 0.9% (278 of 29,940 cells, s10i's final database); top 0.1% | `make check-targets-wcb_slice`, 29; a79798e |
| IR drop | 1% per level | slice, single-cut grid, routed: 0.421% VDD, 0.376% VSS (E3; s10i 0.421% and 0.319%); top, routed, with straps reaching the boundary rows: 0.69% VDD, 0.67% VSS | 29, E3 and s10i; 24, 4feec39 |
| Mutants | 85% and 70% caught | top 28 of 30, 18 of 20; slice 27 of 30, 17 of 20 (ECO revision: top 27 and 17, slice 28 and 17) | CI; 17 |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100% | CI |
| Sign-off | SIGNOFF PASS at every level | slice, layout, decks, timing, logic and goals on E3's route: 18 checks pass (drc, ir, clocks, power, equiv, rtl among them), routing, lvs, slack and electrical open; no whole run on the committed flow; top SIGNOFF FAIL at a79798e; top at 4feec39, six checks only: grid, power, slack, clocks and ir pass, electrical open | 29, E3; 13, a79798e; 24 |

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

- The slice does not route clean. With the macro row raised above a
  drain band (record 28), one cut per via at the M5 straps, the valid
  macro 3.84 um higher than the rest of the row, and slew, hold and the
  shift mode's input hold repaired again after the global route's last
  legalization (record 29, E3), the route ended at 45 violations after 20
  passes and at 10 after the resume round, the fewest so far: 8 on the
  three nets whose global guides still cross the valid macro on M4, and 2
  spacing faults at macro edges. The census of crossing nets at global
  route names them before the route; with the valid macro at the row's
  foot it counted 35 and the route left 16 (s10i), and with the macro
  7.68 um higher, 21.
- The slice's timing on E3's extracted route passes in the functional
  mode (setup +7.9 ps at SS, hold +0.5 ps at FF); shift-mode hold misses
  by 1.2 ps at one input register, and slew is over 320 ps on 31 pins at
  SS, on 12 nets that the global route stage's repair left. A repair after
  the route reroutes what it touches: on s10i's route 68 nets took the
  route from 16 to 189 violations by pass 8; on a copy of E3's, 26 nets
  took it from 10 to 13 after 20 passes, but one new slew buffer on an
  in_tag broadcast took setup to -84.4 ps, since its wires were estimated
  when the setup repair ran (record 29). Utilization is 55.2% against
  52%.
- The top was rebuilt on the raised slice's views and routed with no
  violation, but on extracted wires it read -135.2 ps setup at SS and
  -88.5 ps hold at FF, since its clock balance held at SS only; its
  repair stage then had 1,768 nets to reroute and was stopped (record 29).
  The balance now holds at both corners at global route (record 30: FF hold
  -61.5 to -6.2 ps), with setup at SS -46.7 ps on two input-port paths and
  the slices' clock trunk routed partly on M2, both open. Rebuilt so on
  E3's slice views, the top routed with no violation after 7 passes; its
  repair stage and sign-off did not run (record 29).
- The top's slew, rebuilt on record 24's slice views with `scan_mode`'s
  case analysis lifted for slew repair and the constant APB outputs'
  buffers at their pins, is over on 78 pins at SS (645 before); that
  rebuild's first global route overflowed by 52 in the north margin near
  S3, as the unchanged top scripts did on the same views (58), and the
  stage's second route, after repair, had none; the first route may now
  keep overflow and the second may not (record 26). Its
  repair stage put an HB1xp67 in as a wire repeater on a drain path
  (-197.4 ps); with the hold cells freed only for hold repair the rerun
  stage read -16.3 ps setup at SS and -7.2 ps hold at FF (record 25).
  Record 24's slice drives its drain data about 165 ps later than the
  ccf5a02 slice did, which the top's drain paths pay.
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
