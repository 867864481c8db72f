Top global route: M6 over the slices, the slices' clock tree and the side buses
===============================================================================

The top was taken from its floorplan to a repaired global route with the
scripts of commit 1ee5c27 and of the commit that records this run, on the views of the routed
slice (commit ccf5a02), in a scratch build folder. Three faults were found
and fixed on the way.

M6 over the slices
------------------

Global routing had counted 1,242,711 M6 resources over the die, about half
of M6's tracks. Cut-down runs (200 nets, no repair) showed that the slices
cause it and that the abstract's M5 obstruction is the trigger. In a design
with one slice and nothing else, the M6 resources were::

    slice abstract as written        M6  179,922
    without its M5 obstruction       M6  326,250
    that, plus a top-level M5
      obstruction over the slice     M6  326,250   M5  79,789

An obstruction on a block's top layer makes the global router take away
about 55% of the layer above over the block. A top-level obstruction on the
same layer does not. The floorplan now reads a copy of the slice's abstract
without its M5 obstruction, and the power grid stage blocks the slice's M5
from the top around its supply pins (328 obstructions). M6 resources over
the die rose to 2,390,313, and M5 stayed blocked over the slices (520,595
against 523,246).

The slices' clock tree
----------------------

With the slices' clock pins on the tree builder's macro tree, which also
took the twelve clock gates, the slices' pins spread from 313 to 401 ps and
the gated registers from 580 to 726 ps (SS), and the stage ended at
-78.2 ps with 2,216 hold buffers. The slices' pins now leave the tree
builder. A tree built by hand drives them: a root buffer at the clock port,
a repeater halfway to each side, a buffer over the middle of each side's
four pins and one over each pair, all in the north margin rows, and a BUFx8
beside each slice's pin. Every branch has the same length. Delay buffers
then go ahead of the registers' tree until its mean arrival meets the
slices' pins plus the view's max_clock_tree_path (293.1 ps)::

    cts: registers 296.1, slices' registers 635.9 (pin plus 293.1), gap 339.8 ps, 0 delay buffers
    cts: registers 315.3, slices' registers 599.3 (pin plus 293.1), gap 284.0 ps, 1 delay buffers
    ...
    cts: registers 599.0, slices' registers 600.9 (pin plus 293.1), gap 1.9 ps, 12 delay buffers

The slices' pins now arrive within 2 ps of each other (341.0 to 343.0 ps
before the delay buffers, with a slew of 32 ps). The mean over the slice's
352 output-launching registers, read from the routed slice with its SPEF,
is 294.8 ps, so the view's figure stands for them.

Repair buffers in the margin rows
---------------------------------

The first global route with these fixes had 221 gcells over capacity, all
in the south margin rows over S1 and S6. Slew repair had buffered the far
slices' drain outputs halfway across the next slice, where the nearest rows
are the 1.6 um margins, and 754 repair buffers sat there with their wires on
M2 and M4. Placement now blocks the margin rows beside every slice until it
ends (the slices' clock tree uses the north rows afterwards).

The side buses
--------------

Global routing then had no overflow, but read -63.1 ps (SS) on the snoop
line into the far slices. Slew repair had left one BUFx24 in the centre
driving the four slices of a side over 300 um::

    net1917: wire1917/Y(BUFx24_ASAP7_75t_SL @416,105) -> u_slice3/sn_line[5] u_slice2/sn_line[5]
             u_slice1/sn_line[5] u_slice0/sn_line[5]
     50.0  793.6 ^ wire1917/Y (BUFx24_ASAP7_75t_R)
    584.2 1377.8 ^ u_slice0/sn_line[5] (wcb_slice)
    -63.1   slack (VIOLATED)

Repair after global routing only reached -49.3 ps. Placement's slew repair
now limits wires to 100 um, about a slice's width, so that a repeater lands
in each channel beside the slice that it taps.

Figures
-------

=====================================  ==============  ==============  ==============
Figure (SS unless said)                before (64178ef) M6, tree, rows  wire limit
=====================================  ==============  ==============  ==============
placed WNS                             +1.5 ps         -29.8 ps        +9.3 ps
repair buffers at placement            --              3,824           5,508
clock tree WNS                         -78.2 ps        -1.3 ps         +3.3 ps
hold buffers at the clock tree         2,216           109             3,110
global route overflow                  180,806 (probe) 0               0
global route WNS, before repair        --              -63.1 ps        +3.1 ps
global route hold (FF), before repair  --              -5.7 ps         +1.3 ps
global route WNS after repair          --              -49.3 ps        +0.6 ps
global route hold (FF) after repair    --              -1.3 ps         +3.1 ps
utilization outside the slices         37.2% (tree)    36.6%           39.4%
=====================================  ==============  ==============  ==============

After repair (695 hold buffers for the 15 ps margin) the second global route
had no overflow either, with M6 at 39.2% and M4 at 36.3% of their
resources.

The hold buffers at the clock tree rose with the faster side buses: the
slices' views ask up to the latest-clocked input register's hold at their
pins, and the slice's own clock tree spreads its registers from 110 to
344 ps (SS).
