Slice trial floorplan and placement
===================================

The first slice floorplan was derived from the synthesized area: 3,529.7 um2
of cells after the scan swap plus 1,170.4 um2 of macros, at 52%, is
9,040 um2. The strip's aspect fixes the slice height, H = (8 W + 43 um) / 7,
which gave a die of 86.400 x 106.380 um and 51.7% utilization at the
floorplan. The five macros stand in MY along the south edge with 6.49 um
channels on their pin sides. Each channel carries 208 pins on one side only,
so it has no vertical constraints and needs no doglegs; its density of 208
tracks needs 4.3 um of M3 and M5 at full use and about 5.5 um after straps and
pin access.

The run was made with the stage scripts committed in "Physical flow:
platform library, slice and top floorplan, grid, placement, scan", on the
slice netlist of that time.

==========================  ==============
Step                        Slow-corner WNS
==========================  ==============
after repair_design         -786.1 ps
after repair_timing         -3.1 ps (TNS -43.7 ps)
placed                      +7.7 ps (TNS 0)
==========================  ==============

Utilization placed: 53.2% (cells, taps and macros). Scan chains 0 to 2:
1,359, 1,360 and 1,360 flops. The floorplan check passed 49 checks on this
database and failed 7 on a spoiled copy (a pin moved to the north edge on M5,
the byte-valid macro turned to R0, chain 1 cut, top layer set to M6).

These figures rest on placement parasitics, ideal clocks and the register
file's typical-only view, so they are estimates. This run answers R11 of the
design review: the slice holds 52% with its scan flops counted.
