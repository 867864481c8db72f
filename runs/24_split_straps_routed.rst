Slice and top: split straps routed, boundary rails, port and slew repair
========================================================================

This session's runs, on 8 threads for the slice and 4 for the top, each in
a build folder of its own, from branch commits that this record's landing
merges.

Placement ideas judged at global route
--------------------------------------

Each was rebuilt from the floorplan on the split straps of record 22
(d9edf3b, overflow 803 after the first global route and 744 after
repair, setup -36.5 ps SS and hold +4.3 ps FF after repair), on 3 or 4
threads:

=====================================================  ===========================  =====================
Change                                                  Overflow, first / repaired   Result
=====================================================  ===========================  =====================
core straps every 10.8 um, 0.216 um wide (half the      --                           stopped in the grid
via stacks)                                                                          stage (PSM-0069)
partial blockage of 65% over the middle (x 24 to 46,    1,237 / --                   GPL-0302, worse
y 48 to 96 um)
routability-driven placement (RUDY), pins counted       1,810 / 1,809                worse
routability-driven placement on global routes, pins     2,094 / --                   worse, stopped
counted
repair_design after the first global route              803 / 755                    see below
=====================================================  ===========================  =====================

At 10.8 um each net's straps stand farther apart than a data macro is
wide, and ``data_macro[2]`` met no VDD strap, so its macro straps were
left unconnected::

    [WARNING PSM-0039] Unconnected instance data_macro\[2\].u_data.u_macro/VDD at location (34.096um, 14.208um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The blockage left too little free area for the padded cells
(``[WARNING GPL-0302] Target density 0.8200 is too low for the available
free area``), so the rest of the slice packed tighter. Both routability
modes inflated cells by 14 to 17% ("could not reach target") and moved the
logic towards the east pins; overflow more than doubled. A first try of
``global_placement -incremental -routability_driven`` after the
``-skip_io`` placement did nothing (``GPL-0156 Identified all instances
as placed. Skipping incremental mode``) and gave the baseline's figures.
The split straps alone therefore went on to detailed routing.

repair_design at global route put 550 buffers on 329 nets and resized 146
cells; overflow rose from 744 to 755, utilization from 52.8 to 54.0%
(target 52 +- 1), setup after the swap step read +10.0 against +12.0 ps,
and hold at FF -16.9 against +4.3 ps. It was reverted (543e772); slew is
repaired on extracted wires in the repair stage instead (below).

Slice: split straps routed
--------------------------

The slice was rebuilt from its floorplan on the split straps (branch s6 at
0ae8417, whose slice scripts equal d9edf3b's apart from the port buffering
fix below, which buffered no slice input), on 8 threads. Global route gave
the same figures as the split-strap trial of record 22 (overflow 803, then
744; after repair and the swap step +12.0 ps setup, +4.3 ps hold FF), so the
stage repeats at a pinned thread count. Detailed route ran its 20 passes in
2 h 26 min (peak 13.6 GB; 76835f2: 2 h 59 min, 15.7 GB) and stopped at 202
violations, from 292::

    27664 15534 17059 6094 3736 2853 2112 1885 1568 1275 867 691 476 407 340 289 241 324 278 231 202

Split, the straps took the logic's middle from 198 violations to 89, but
the macro row rose from 61 to 112. Of the 48 signal nets in the macro
row's violations, the largest group are drain outputs whose pins are at
the bottom of the east edge (y 1 to 6 um) and whose drivers sit above the
west macros, 60 to 76 um away::

    net670  driver _27609_ (12.9, 31.9)  ->  output670 (88.1, 1.9)   6 violations
    net492  driver _27616_ (12.9, 28.6)  ->  output492 (88.0, 3.2)   6 violations
    net532  driver _27788_ (56.3, 26.5)  ->  output532 (88.1, 21.9)  8 violations

They turn south through the east bay beside ``u_valid``, and the router
left them as M4 shorts 8.2 um long over ``u_valid``'s M4 supply rails
(x 59.7 to 67.9 um), with the macro's clock nets and the hold buffers of
its inputs beside them. The types: 90 shorts (48 signal to signal on M4,
42 to a supply on M4), 30 spacing on M3 and M4 beside supplies, 33
end-of-line keep-outs, 12 M1 spacing. The cause lies in the pin plan, not
in the grid: the drain outputs of the west macros leave at the macro
row's height on the far edge. Placing the drain select where its inputs
arrive (issue 9, class 1) keeps those drivers in the west, so their pins
or an output register near the east edge must move with them; that is the
next change, and it needs a route of its own.

Extracted, the routed slice read -33.3 ps setup at SS (TNS -1,562.8 ps, 104
endpoints) and +6.2 ps hold at FF (76835f2: -20.1 and -9.0 ps).

Slew after routing
------------------

The routed slice of 76835f2, read with its extraction, had 691 pins over
the kit's 320 ps at SS on 171 nets; the worst was 609 ps at
``_42666_/B1``. Most are long broadcast nets, such as ``_23163_``, a BUFx2
driving 10 loads and 43 fF of wire over 95 um. The clock tree stage's
repair_design had read placement's estimates, and nothing repaired slew
after it. The repair stage now runs ``repair_design -slew_margin 10
-cap_margin 10`` on the extracted wires before hold repair; on that
database it put 308 buffers on 289 nets, resized 81 cells, left 25 pins
over 320 ps (new buffers' wires estimated) and took setup from -20.1 to
-4.3 ps, since the slow nets lay on the worst paths.

A delay cell now goes in front of each hold endpoint that repair_timing
leaves (RSZ-0064) where 40 ps of setup slack allow: on the same database
five HB1xp67 cells took hold at FF from -9.0 to +5.0 ps. A first version
crashed (STA assertion, then SIGSEGV) because each call of
find_timing_paths frees the path ends of the call before; the endpoints
are now collected first.

The reroute of the repair stage stops after pass 9: on 76835f2's route its
passes 0 to 9 had fallen from 921 to 232 violations, pass 10 rose to 1,047
and pass 20 ended at 451 (record 22).

Top: boundary rails, M7 from the slice's pins, scan_mode
--------------------------------------------------------

No strap reached the VSS rail on the core's north edge (record 23), and
none reached the south edge's either: pdngen trims an M5 strap to the
core area, and a rail that lies on the core's edge needs the strap to run
past it. With ``-extend_to_core_ring`` (no ring) nothing changed; with
``-extend_to_boundary`` the straps ran on to the die's edge except beside
pins, where pdngen stops them, and the pins fill the 120 um centre span
where the drop was (46 of 244 straps short of the north edge, 42 of them
with a pin within 0.1 um; 37 and 31 at the south). The pin placement now
keeps the north and south pins 0.1 um clear of every M5 strap pair, and
spreads each run of pins evenly over the free tracks (354 pins on 1,075
free tracks on the north-west run, 0.168 um apart before); then only 4 and
6 straps, with no pin near them, stop short. The slice keeps its pin
places (no stretches are set for it).

The M7 straps over the slices are now placed from the slice's abstract:
the full-height M5 supply pins of each net, for each orientation. Pins far
enough apart each get a strap centred over them; pins too close for that,
as in the slice views of ccf5a02 used here, get the pair 0.34 um apart
centred over both, which reproduces the old offsets (0.798 um, GROUND
first in R0, POWER first in MY).

buffer_ports skips inputs under case analysis, so the placement stage
buffers every input that still meets logic with insert_buffer, as the
slice does. Written as in the slice, it stopped twice: ``get_nets
-of_objects`` on a port is unsupported (STA-0100), and insert_buffer without
-buffer_name crashed in ``makeNewInstName``; the slice's loop had never
run, since it found no such input. Named, it buffered 22 top inputs,
``scan_mode`` among them.

The top was rebuilt from its floorplan with these changes (branch top6,
4feec39), on the slice views of ccf5a02, on 4 threads, with the repair
stage as on main at 8cfdbb0 (without this session's repair_design and
delay cells, and with a reroute of up to 64 passes).
Placement read +6.4 ps, 36.8% outside the slices. Global route ended with
no overflow, and after repair at +4.6 ps setup and -3.4 ps hold at FF.
Detailed route converged in 8 passes (1 h 24 min, peak 17.7 GB)::

    13441 1906 1616 57 16 11 11 0

Extracted: -8.6 ps setup at SS and -29.3 ps hold at FF (TNS -1,102.4 ps),
against -47.0 and -54.8 ps on record 23's rebuild. Repair inserted 189 hold
buffers; its reroute stopped once with DRT-1231 on
``u_router.u_east_slot.st_tag[5]/SI`` and began again.
Its reroute then stayed at 304 violations from pass 4 to pass 64 (its
iteration limit at the top)::

    attempt 1: 1247 312, then DRT-1231
    attempt 2: 1549 616 588 307 304 304 ... 304

The initial route had none. Of the 304, 116 are M1 spacing and 69 M2
spacing, most of them in one column at x = 415.2 um, y 110 to 112.5 um,
between the wires of the slice clock root's delay chain (``clock_delay_*``
buffers stacked in the north rows, their nets ``core_clk_delay_*``) and
the VSS rails; 53 are V6 cut spacing on the west side bus
(``u_router.u_west_slot.st_data[232]`` and others). No cell moved between
the routed and the repaired database. Why the retry's reroute leaves
wires that the first route did not was not traced; the retry begins from a
database on which the failed attempt stopped.

Repaired and extracted, the top read +2.7 ps setup (SS) and +5.2 ps hold
(FF). Sign-off in part (``--only grid,power,ir,slack,clocks,electrical``)::

    PASS  grid         7 of 7 items passed
    OPEN  electrical   7 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           2 of 3 items passed
    PASS  clocks       16 of 16 items passed

IR drop: VDD 0.69% and VSS 0.67% (at most 1%), from 5.27% VSS on record
23; the one failure is the pending row for ir, which now covers nothing
and is removed. Slew: 645 pins over 320 ps at SS, 18 at TT, 12 at FF. The
worst are the APB read data outputs: BUFx2 cells at x = 638 um
(``_40342_`` drives ``apb_prdata[20]``, 1.125 ns) drive the pins at the
west end 640 um away. ``scan_mode`` now has its buffer at the pin, but the
wire from there to the centre still reaches 0.78 ns at ``_30563_/B``:
repair_design sees no slew on a net under case analysis. Then come the
side-bus join inputs at about 0.47 ns. These need repeaters on the APB
outputs and on the scan_mode net; not done in this session.

The ECO top's frozen check
--------------------------

``signoff run signoff/wcb_eco.toml --only frozen`` with signoff 1.6d, on
a copy of record 23's top as the ECO top, stopped as before ("frozen.start
is the final layout itself"); the tool row stays.

Not run
-------

The slice's repair stage (with repair_design and the delay cells) was
started on this session's routed slice; its reroute's pass 0 gave 152,459
violations, far above the route's 202, and it had not ended at landing, so
the slice's finish, views, drc, lvs and the other sign-off checks did not
run. The top above holds the slice of ccf5a02, so neither level has a
database that sign-off can pass. drc, lvs and flat timing did not run.
