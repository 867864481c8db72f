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
committed flow. The slice's route, routed timing and sign-off figures
come from run B of record 31: E3's global route (record 29, the slice's
global route stage of 2818b03, which differs from main's only in the names
of its shift hold buffers), then main's route preparation stage (the
guides' detour of db39d90) and route stage, and the finish stage on the
route with no repair stage. The top's figures come from its rebuild with
the boundary-rail and port fixes (record 24, 4feec39) on the slice views
of ccf5a02, its route on the raised slice from record 29;
older rows name their own runs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice, routed and extracted (B, 2 routing violations, no repair after the route): +15.2 ps setup (SS), +0.16 ps hold (FF); every slack item of sign-off passes in both modes at every corner, shift hold at timeout_q[3] +8.3 ps at TT; top: +2.7 ps setup, +5.2 ps hold (FF) after its post-route repair, every slack item of sign-off passed (record 24); on E3's slice views after its repair stage -98.4 ps setup and +3.4 ps hold (FF), and in a trial of the threshold swaps on that database +5.9 ps and +3.4 ps (record 31) | 31, B; 24, 4feec39; 31 |
| Throughput | 1 beat per cycle in and out | 1.0000 in, 1.0000 out over the steady window | bench run test=workload |
| Store latency | at most 7 cycles | 6 cycles (four-state run, 512 stores) | `make check-four-state`, ccf5a02 |
| Cells per slice | about 25,000 | 25,366 at `ENTRIES` 32 | 09, 68ac9b1 |
| Top cells | 14,000 planned | 26,427 synthesized, 2,022 of them drain joins (planned size corrected) | 10, 4b97636 |
| Utilization per slice | 52% | 55.2% at global route (E3, the global route that run B takes), 54.9% on s10i's final database: missed, since repair and hold cells add about 20% to the cell area against the 11.5% planned | 29, E3 and s11a |
| Slice outline | at most 9,800 um2 (89.4 x 108.5 um) | 89.42 x 108.54 um, 9,706 um2 | floorplan, c8a6f9b |
| Top outline | at most 94,500 um2 (830.3 x 112.9 um) | 830.30 x 112.86 um, 93,708 um2 | 13, a79798e |
| Strip aspect | about 7:1 | 830.30 x 112.86 um, 7.36:1 | 13, a79798e |
| Channels between slices | at most 10 um | 5.18 um | 10 |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 1 APB chain of 109, with the slices' 24 chains on the top's pins; shifted through at both levels | `make checks`, a79798e |
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5: with the guides that crossed the valid macro moved around it, 13 violations after 20 passes and 2 after the resume round, both M4 wires in a macro's edge strip (B); with the valid macro 3.84 um higher and no detour 45 and 10 (E3); top routed on M2-M7: on the raised slice's views none after 6 passes (s10i's) and 7 (E3's), and none after its repair stage's reroute of 855 nets on E3's views (9 passes); on older slice views none in 8 and 9 passes | 31, B; 29, E3; 31; 24; 25 |
| SLVT share | at most 32% | slice 0.9% (278 of 29,940 cells, s10i's final database); top 0.1% | `make check-targets-wcb_slice`, 29; a79798e |
| IR drop | 1% per level | slice, single-cut grid, routed: 0.421% VDD, 0.375% VSS (B; E3 0.421% and 0.376%); top, routed, with straps reaching the boundary rows: 0.69% VDD, 0.67% VSS | 31, B; 24, 4feec39 |
| Mutants | 85% and 70% caught | top 28 of 30, 18 of 20; slice 27 of 30, 17 of 20 (ECO revision: top 27 and 17, slice 28 and 17) | CI; 17 |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100% | CI |
| Sign-off | SIGNOFF PASS at every level | slice, layout, decks, timing, logic and goals on B's route: 18 checks pass (lvs, slack, drc, ir, clocks, power, equiv, rtl among them; lvs and slack fail only on their pending rows, now removed), routing (2 violations) and electrical (33 slew pins at SS) open; no whole run on the committed flow; top SIGNOFF FAIL at a79798e; top at 4feec39, six checks only: grid, power, slack, clocks and ir pass, electrical open | 31, B; 13, a79798e; 24 |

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

- The slice does not route clean yet, by 2 violations. The global
  router took a few nets' guides across the valid macro where the band
  around it was full, since its maze search keeps to the net's bounding
  box; the route preparation stage now moves each such guide around the
  macro, to where the global route's own saved capacity leaves room
  (record 31). On E3's global route it moved 4 nets, and the route (run B)
  ended at 13 violations after 20 passes and 2 after the resume round,
  the fewest so far (E3: 45 and 10): a spacing fault of net3322 at
  data_macro[3]'s back edge and a short of net812 against the valid
  macro's pin edge, both M4 wires in a macro's edge strip. The slice's
  lvs now passes on B's route.
- The slice's slew is over 320 ps on 33 pins at SS and 3 at TT on B's
  route, on INVx1 and BUFx2 drivers over 30 to 40 um that the global
  route stage's repair left; its functional and shift timing pass at
  every corner (setup +15.2 ps at SS, hold +0.16 ps at FF). Repairing the
  slew before the detailed route (runs C and E of record 31) slowed that
  route several times over. The repair stage on B's route mends them with
  12 buffers and a reroute of 37 nets, which ended at 2 violations with
  net812 then shorted to VDD, and then threshold swaps on the extracted
  wires, which took setup from -62.3 ps to +28.0 ps but FF hold to -2.9
  ps (run B2, not signed off); the swaps now keep hold, and a run of the
  stage with them had not ended (record 31). Utilization is 55.2%
  against 52%.
- The top was rebuilt on E3's slice views and routed with no violation;
  its repair stage added 362 hold buffers and 48 slew buffers and rerouted
  855 nets with no violation after 9 passes, but read -98.4 ps setup at SS
  on the drain joins, timed on estimated wires, which threshold swaps on
  the extracted wires took to +5.9 ps in a trial (record 31). Its clock
  trunk routed partly on M2 and the slews on nets that cross a whole
  slice between channel repeaters (9 pins over at SS) stay open. The top
  has not been rebuilt on the slice to be signed off.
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
