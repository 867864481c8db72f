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

Figures are from the runs named in `runs/runs.rst`, at the slow corner (SS,
0.63 V, 100 C) with 5% OCV unless said otherwise. The register file has a
typical view only, so paths through it are estimates. The slice figures come
from its `make` stages at commit ccf5a02 and its sign-off run; the top's come
from `make signoff` at commit a79798e, which rebuilt the top from its
floorplan to GDS on the routed slice's views and ran `signoff run` on both
levels and the own checks (record 13).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) | slice: -79.7 ps setup, -23.3 ps hold (shift) on the unclean route; top: +15.6 ps setup, -2.4 ps hold (FF) routed and extracted | 09, ccf5a02; 13, a79798e |
| Throughput | 1 beat per cycle in and out | 1.0000 in, 1.0000 out over the steady window | bench run test=workload |
| Store latency | at most 7 cycles | 6 cycles (four-state run, 512 stores) | `make check-four-state`, ccf5a02 |
| Cells per slice | about 25,000 | 25,366 at `ENTRIES` 32 | 09, 68ac9b1 |
| Top cells | 14,000 planned | 26,427 synthesized, 2,022 of them drain joins (planned size corrected) | 10, 4b97636 |
| Utilization per slice | 52% | 52.6% routed (47.9% at the floorplan) | `make check-targets-wcb_slice`, ccf5a02 |
| Strip aspect | about 7:1 | 830.30 x 112.86 um, 7.36:1 | 13, a79798e |
| Slice outline | at most 9,800 um2 (89.4 x 108.5 um) | 89.42 x 108.54 um, 9,706 um2 | floorplan, ccf5a02 |
| Top outline | at most 94,500 um2 (830.3 x 112.9 um) | 830.30 x 112.86 um, 93,708 um2 | 13, a79798e |
| Channels between slices | at most 10 um | 5.18 um | 10 |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 1 APB chain of 109, with the slices' 24 chains on the top's pins; shifted through at both levels | `make checks`, a79798e |
| Layers | slice M1-M5, top M1-M7 | slice routed on M2-M5 with 26,954 violations left; top routed on M2-M7 with none | 09; 13 |
| SLVT share | at most 32% | slice 0.0% (7 of 28,452 cells) | `make check-targets-wcb_slice`, ccf5a02 |
| IR drop | 1% per level | slice 1.07% VDD; top 2.49% VDD and 2.24% VSS with the slices flat | sign-off runs, a79798e |
| Mutants | 85% and 70% caught | top 28 of 30, 18 of 20; slice 27 of 30, 17 of 20 | CI |
| Coverage | 90% of lines and branches | top 99.8% and 99.7%, slice 100% and 100% | CI |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF OPEN, top SIGNOFF FAIL (misses listed below) | 13, a79798e |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models
(`make model`); the RTL of both levels, frozen as below; the testbench with
its reference model, with mutants and coverage passing at both levels in
CI; synthesis, constraints by mode and level, floorplan, power grid, scan,
placement and clock tree of both levels; the slice's global and detailed
route, fill, GDS and views; the top's global and detailed route (no
violations), fill, extraction and GDS; the floorplan check, and the own
checks for scan shift, four-state reset and store latency, targets and flat
timing, each seen to fail on its bad-input case. At the top, sign-off's
clocks check (port skew, clock slew) and its routing, gatesim, equiv and
power checks pass.

Open, each listed in `signoff/pending`:

- The slice's detailed route does not converge on the flow of commit
  ccf5a02: 26,954 violations, in the dense logic above the macro row, so its
  drc, lvs, slack and slew checks fail on that route. The merged flow of
  commit 0454de3 (placement padded by pin density, real global-route
  reserves, twenty passes) fell to 775 violations after eleven passes on a
  working tree, with setup at -161.1 ps on that unclean route (record 11);
  it has not yet been rebuilt from floorplan as committed. The slice's clock
  tree misses the port-skew bar (58.7 ps against 53.3 ps) and the clock slew
  bar on 19 flops, and its VDD drop is 1.07% against 1%.
- The top, from `make signoff` at a79798e: hold -2.4 ps at FF on three drain
  paths; removal -87.2 ps at the core reset's synchronizer in shift mode;
  slew up to 3.7 ns on the tie nets; 87 ports without a buffer; the four
  mirrored slices streamed one width west, which also put the front-end
  markers into drc and stopped lvs; IR drop 2.49% (VDD) and 2.24% (VSS)
  against 1%. Commits 80b78b2 to aae24b0 fix all but the IR drop in the
  flow and in sign-off's configuration (record 13). With that configuration
  the structure, crossings and macros checks pass on the same layout. The
  top's rebuild with the flow fixes (commit 07ec839) read -30.7 ps setup and
  -1.0 ps hold at its repaired global route and had not finished routing
  when these figures were written; nothing after a79798e has been signed
  off.
- Flat timing of both levels with their SPEFs (a79798e) reads -79.7 ps setup
  at SS inside the slice and -1.5 ps (SS) and -2.4 ps (FF) hold at the top.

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
