# Brackley-WCB

Brackley-WCB is the store write-combining buffer of one vector cluster, with
ordering fences, built in ASAP7 at 937.5 MHz. It takes stores from the
cluster's vector and scalar store ports, merges them into 64-byte lines held
in eight slices, and drains closed lines to the L2 write port as two 256-bit
beats. An ordering tracker holds fences and acquire-release pairs until older
drains are acknowledged, and L2 snoop invalidations drain a matching line
before they are acknowledged. The design has two levels: the slice partition
`wcb_slice`, hardened once and placed eight times, and the top `wcb`.

![Routed top of the repaired RTL on the signed-off slice's views (run T4, record 39, 2eed9a1): eight slices in a row, the centre between slices 3 and 4](runs/wcb_routed_t4.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless said
otherwise, each with the run that made it (records in `runs/`, listed in
`runs/runs.rst`). The register file has a typical view only, so paths
through it are estimates. No single `make signoff` run yet covers the
committed flow.

The RTL changed after its freeze for the two faults of design review cases
P1 and P2 (record 36): a store one edge after a fence, acquire, release or
snoop had its new line closed or snooped with it, and full-line stores to
random lines ran at 0.96 beats per cycle. The bench figures below are from
the repaired RTL and bench (d7f51db, with the bench cases of record 37
at 1c662df). The slice's layout figures come from run S4 of record 38:
run S3 of records 36 and 37 (the repaired RTL through the committed slice
flow, its stages to the repair unchanged since 13e66a1) with the resume
stage of 5c90849, and from `signoff run signoff/wcb_slice.toml --record`
on its result at 5c90849. The top's come from run
T4 of record 39, the committed top flow of 2eed9a1 on S4's views, and from
`signoff run signoff/wcb.toml` with every check but drc on its result at
a4a2435. Those runs' databases were lost with their machine; the slice's
rebuild (S5, record 40) had not finished when the README was last
written, and no figure below is from it unless the row says so.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice of the repaired RTL, signed off (S4): sign-off's slack passes all 36 items, +13.5 ps setup at SS, +8.0 ps hold at FF; top on S4's views (T4): sign-off reads setup -4.7 ps at SS on one of 15,036 endpoints (vst_addr[20] to u_router.vst_ready_q), missed, and hold +5.2 ps at FF; its finish stage read +1.3 ps | 38, S4; 39, T4 |
| Throughput | 1 beat per cycle in and out | consecutive lines 1.0000 in, 1.0000 out over the steady window; random lines 1.0000 in, 1.0000 out over 20,000 cycles (0.9580 and 0.9591 before the repair) | bench run test=workload, its two phases, record 36 |
| Store latency | at most 7 cycles | 6 cycles (four-state run, 512 stores) | `make check-four-state`, ccf5a02 |
| Cells per slice | about 25,000 | 25,366 at `ENTRIES` 32 | 09, 68ac9b1 |
| Top cells | 14,000 planned | 26,427 synthesized, 2,022 of them drain joins (planned size corrected) | 10, 4b97636 |
| Utilization per slice | 52% | 53% at S4's finish stage (5,104 um2 of cells and macros): missed; S2 on the RTL before the repair read 55.0% | 38, S4; 34, S2 |
| Slice outline | at most 9,800 um2 (89.4 x 108.5 um) | 89.42 x 108.54 um, 9,706 um2 | floorplan, c8a6f9b |
| Top outline | at most 94,500 um2 (830.3 x 112.9 um) | 830.30 x 112.86 um, 93,708 um2 | 13, a79798e |
| Strip aspect | about 7:1 | 830.30 x 112.86 um, 7.36:1 | 13, a79798e |
| Channels between slices | at most 10 um | 5.18 um | 10 |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 1 APB chain of 109, with the slices' 24 chains on the top's pins; shifted through at both levels | `make checks`, a79798e |
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5 (S4): 116 violations after the route's 20 passes and 7 after its resume round, 41 after the repair stage's reroute of 28 nets, 7 after the resume stage's first round, 0 after its second, which took off four VSS via stacks beside the faults and gave _03224_ guides around the macros; top routed on M2-M7 (T4): 0 after 7 passes, 0 after the repair stage's reroute of 101 nets (13 passes); sign-off's routing finds 0 violations and 0 shorts at both levels | 36 to 39, S4, T4 |
| SLVT share | at most 32% | slice 0.9% (278 of 29,940 cells, s10i's final database); top 0.1% | `make check-targets-wcb_slice`, 29; a79798e |
| IR drop | 1% per level | slice, signed off (S4): 0.42% VDD, 0.50% VSS; top (T4): 0.69% VDD, 0.33% VSS | 38, S4; 39, T4 |
| Mutants | 85% and 70% caught | repaired RTL and bench of 1c662df: top 29 of 30, 17 of 20; slice 29 of 30, 17 of 20, the survivors judged equivalent in record 36; ECO revision (`make ci-eco` at s16-tb3's 45f22ee): top 26 of 30, 17 of 20; slice 29 of 30, 17 of 20 | 37; CI |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100%, on the repaired RTL | CI, 36 |
| Sign-off | SIGNOFF PASS at every level | slice of the repaired RTL: SIGNOFF PASS on S4 (`signoff run signoff/wcb_slice.toml --record`, signoff 1.6d, 17 min, at 5c90849), 28 checks pass, among them routing, lvs, drc (36 of 99 windows), slack, electrical, clocks, ir, power 44.77 mW, equiv, gatesim, bench, coverage and mutants; top (T4, every check but drc, 14 min): SIGNOFF FAIL, 24 checks pass (electrical, routing, clocks, ir, power 372.8 mW, equiv, gatesim, bench, mutants, levels among them), slack fails by 4.7 ps, lvs finds one short (VDD to VSS to dr_data[111] to dr_data[1346]), drc not run; ECO revision not signed off | 38, S4; 39, T4 |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models
(`make model`), in both revisions, with the slot choice of the repaired
RTL; the RTL of both levels, frozen as below, with the two port faults of
design review cases P1 and P2 repaired (record 36) and bench cases that fail
on the RTL before the repair; the ECO revision as patches whose bench passes
at both levels on the repaired RTL and fails on the base RTL; the testbench
with its reference model, with coverage and mutants passing at both levels
of both revisions; synthesis, constraints by mode and level, floorplan,
power grid, scan, placement and clock tree of both levels; on the repaired
RTL, the slice: SIGNOFF PASS on the committed flow's routed slice (S4,
record 38), with drc on the 36 of its 99 windows that sign-off drew; the
top's global and
detailed route (no violations, five times, the last on S4's views, record 39); the floorplan check, which
measures the ECO room at every stage, and the own checks for scan shift,
four-state reset and store latency, targets and flat timing, each seen to
fail on its bad-input case. Global route is reproducible on one machine: the slice's stage
gave the same database at 2 and 4 threads (record 18), and the stages from
floorplan to global route run twice at 8 threads gave equal databases
(record 40); across machines they did not (S3 and S5, record 40). A stage
cut off part way is run again by the next `make` (5604535).

Open, each listed in `signoff/pending`:

- Utilization is 53% at the slice's finish stage (S4) against 52%.
- The top on S4's views (T4, record 39) routes clean and passes 24 of its
  checks, but sign-off reads setup -4.7 ps at SS on one input path
  (vst_addr[20] to u_router.vst_ready_q) where the finish stage read +1.3
  ps, and its lvs finds one short joining VDD, VSS and the nets on slice
  0's dr_data[111] and slice 5's dr_data[66]. Its cause (record 40): the
  core grid's M5 straps lay over slices 0, 1, 5, 6 and 7 above the
  slices' own M5 signal wires. The grid stage cuts them back from the
  slices since 30895ad, and the routed repair keeps 10 ps of setup; no top
  of that flow has finished (T5 was cut off in its repair stage). The
  top's drc has not been run. The top is not signed off.
- The machine that held every build folder was replaced before this
  session (record 40). The slice rebuilt from committed files at 8
  threads (S5) differs from S4 from its placement on, while a second run
  on the same machine repeats S5's stages to the global route exactly. S5
  has run to its repair stage (11 violations after the route's resume
  round, 109 after the repair's reroute, setup +23.4 ps at SS, hold +10.7
  ps at FF); its resume stage, which mends such faults, was stopped at its
  start for the session's time, so it has no finish, views or sign-off, so the slice of the committed flow on this machine is not
  signed off, and the top and the ECO revision must be built on it again.
- The ECO stage adds no cell: where a gate that it would copy only passes
  on one signal or its inverse, it moves the loads onto a net of the base
  that carries that value, and ECO nets that the global route detours get
  straight guides. On R1c's slice (record 35, run B) it routed its 42 nets
  with none of the 2 violations left on an ECO net, setup +29.4 ps at SS and
  hold +0.5 ps at FF. On S4 (record 39) its route left one fault beside a
  macro, which the ECO route of a4a2435 mends by guides around the macros
  (trial E routed clean); that stage has not run end to end. E's sign-off
  run found 17 pins over the slew limit at SS on a net that the edit loads
  (`_00407_`, driven by an SDFHx1). The ECO route's end now buffers nets
  over the slew limit at SS and routes them in a second pass (4be491d,
  d2b881d); on S4 it buffered `_00407_`, `_00389_` and `_00281_`, and the
  second pass was cut off with the session (record 40). `make handoff` writes the base
  revision's views from the best routed databases (record 21), which are
  not signed off, and stops for the ECO revision.

`runs/signoff.csv` holds the slice's main figures as the sign-off command
wrote them (`signoff run signoff/wcb_slice.toml --record` on S4, commit
5c90849); its record check compares later runs with it. The top has no row
yet.

The slice `wcb_slice` of the repaired RTL was signed off (SIGNOFF PASS, run
S4, record 38, at 5c90849 on the machine it ran on); the slice that the
committed flow builds on the present machine (S5, record 40) differs from
it and is not yet routed to its end or signed off. The top, the ECO
revision and so the whole design are not signed off.

## RTL freeze

The RTL is frozen at commit 4b97636 (2026-12-24), the drain join chain.
Later RTL changes need a reason from a report, a review or a failing test.
Two have been made since, for the faults of design review cases P1 and P2:
the slot field `st_waited` (ae068b8) and a stream capacity margin of 14
entries (ed485fd).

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
mutants (about 33 minutes on two cores), `make bench-eco-case` shows its bench
failing on the base RTL, and
`make eco-cells` compares the patched slice's synthesis with the base's.

`make signoff` rebuilds both levels to GDS and runs `signoff` on each, then
the own checks (`make checks check-cases`); it takes hours. `make model` runs
the Murphi models and needs Debian's `rumur` package (`apt-get install
rumur`). `tests/margin_sweep/sweep.sh WORK` builds the bench for several
stream capacity margins in a scratch copy and prints record 36's sweep.
