# Brackley-WCB

Brackley-WCB is the store write-combining buffer of one vector cluster, with
ordering fences, built in ASAP7 at 937.5 MHz. It takes stores from the
cluster's vector and scalar store ports, merges them into 64-byte lines held
in eight slices, and drains closed lines to the L2 write port as two 256-bit
beats. An ordering tracker holds fences and acquire-release pairs until older
drains are acknowledged, and L2 snoop invalidations drain a matching line
before they are acknowledged. The design has two levels: the slice partition
`wcb_slice`, hardened once and placed eight times, and the top `wcb`.

![Placed top: eight slices around the central logic](runs/wcb_placed.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

## Targets and results

Figures are from the runs named in `runs/runs.rst`; the placement figures
come from a fresh clone built at the commit given, at the slow corner with
placement parasitics and ideal clocks, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns), setup at SS with 5% OCV | placed WNS: slice -16.8 ps, top +0.9 ps (target about -53 ps) | 08_top_placement_closed, 5bf4424 |
| Throughput | 1 beat per cycle in and out | 1.0000 in, 1.0000 out over the steady window | bench run test=workload, 5112b86 |
| Cells per slice | about 25,000 | 25,895 at `ENTRIES` 32 | 08_top_placement_closed, 5bf4424 |
| Top cells | 14,000 planned | 25,299 (planned size corrected to about 26,000) | 08_top_placement_closed, 5bf4424 |
| Utilization per slice | 52% | 52.4% at the floorplan, 54.0% placed; 55.7% after the clock tree in 06 | 08, 06 |
| Strip aspect | about 7:1 | 803.95 x 108.54 um, 7.41:1 | 08_top_placement_closed, 5bf4424 |
| Channels between slices | at most 10 um | 5.18 um | 03_top_trial_placement |
| Scan chains | about 1,500 flops | slice 3 x 1,349; top 4 x 1,425 and 109 (APB) | 08_top_placement_closed |
| Layers | slice M1-M5, top M1-M7 | slice global route on M2-M5; not routed | 06_slice_first_route |
| SLVT share | at most 32% | 0% at synthesis; not measured after repair | 01_first_synthesis |
| IR drop | 1% per level | not run | |
| Sign-off | SIGNOFF PASS at every level | not run beyond CI's checks | |

## What is closed and what is open

Closed: both levels placed within the timing target from committed files
(runs/08_top_placement_closed.rst); the specification, interface and review table; the protocol models
(`make model`); the RTL of both levels; the testbench with its reference
model; synthesis, constraints by mode and level, floorplan, power grid,
scan and placement of both levels; the floorplan check; the early sign-off
of both levels in CI.

Open, each listed in `signoff/pending`:

- Mutants: with no mutant on, 11 of the 12 runs fail on the RTL as Yosys
  reads it. A comparison of the ordering tracker as Verilator and as Yosys
  read it (20,000 random cycles) differs in 19,746 cycles: Yosys's reading
  never records the boundary kind of a vector-stream epoch slot, so vector
  fences and acquires never complete and held lines never drain. The
  synthesized top netlist comes from the same reading and is therefore not
  the RTL's function. The tracker's combinational block must be rewritten
  in a form that both tools read alike; until then the mutant check is not
  in CI.
- From a random start (`+verilator+rand+reset+1` or `+2`) the slice's entry
  count assertion fires before reset reaches the slices, which hides the
  gate-level check's random starts.
- The slice does not route: detailed routing did not converge on M2 to M5
  (runs/06_slice_first_route.rst). Nothing is routed, so there is no GDS and
  no full sign-off run at either level.
- Mutants and coverage have not been run; RTL freeze is not declared.

Nothing is signed off.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff run signoff/wcb.toml --only
lock,design,bench`, the slice flow to placement with its floorplan and scan
check, the top's synthesis, and `signoff run --early` on both levels. It needs
the installed tools `yosys`, `openroad`, `verilator`, `iverilog`, the kit's
flow platform under `$FLOW_HOME`, and the sign-off command `signoff`, which is
the project's sign-off. `make model` runs the Murphi models and needs
Debian's `rumur` package (`apt-get install rumur`).
