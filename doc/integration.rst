NLIC integration notes
======================

The block is a rectangle of about 1.6:1 with its long edge south. Its signals
use Metal1 to Metal5, its power grid Metal1, Metal5 and TopMetal1, and
TopMetal2 is left to the chip. The die's origin is its lower-left corner, and
every figure below is taken from there.

Outline
-------

``flow/floorplan.py`` sizes the core from the synthesized netlist, so the
outline follows the netlist until RTL freeze. The core holds the standard cells
(every flip-flop counted as the scan flip-flop it becomes) and the six SRAMs at
50% utilization, and is a whole number of 3.78 um rows and 0.48 um sites. The
die adds two rows (7.56 um, and 7.68 um across) on each side for the pins and
their first turns. The core's lower edge then lies on a multiple of 1.26 um,
the period of the Metal5 tracks below, so the track pattern is the same whether
it is counted from the die or from the rows.

The two delay SRAMs sit side by side in the north-west corner and the four
history SRAMs in a column down the east edge with 45 um channels, all upright,
so their pins on the lower edge face south into the logic and the channels.
Each SRAM's origin lies on the 1.26 um period. A placement blockage keeps cells
two rows away from each SRAM's pin edge and one row away from its other edges.

Pins
----

The pin order is the one given under Pin order in the NLIC interface. South
pins are on Metal4 and run west to east: ``clean_``, ``comp_``, ``clk`` and
``rst_n``, then ``dec0_`` to ``dec3_``. West pins are on Metal3 and run south to
north: the AHB-Lite group from ``hclk``, then the scan group. All pins of an
edge share one pitch, a multiple of 3.36 um so that they lie on both the
0.42 um and the 0.48 um track grids, with three empty places between groups.
The west pins stop below the keep-out of the delay SRAMs.

Metal5 tracks
-------------

Our Metal5 tracks are at the kit's 0.42 um pitch, offset 0.21 um from the row
boundaries, so every rail lies midway between two of them. One track in three
is the chip's: the tracks at y = 0.63 + 1.26 k um, which are those 0.63 um
either side of each rail and the one through the middle of each row. The block
has no wire, via or pad of its own on them, power included, and its router
sees only the other two tracks of each three (y = 0.21 + 1.26 k and
1.05 + 1.26 k um). The reserved tracks run over the SRAMs as well, where the
chip may use them to cross the block.

A chip wire on a reserved track is assumed to be 0.20 um wide. Our nearest
Metal5 shapes keep these distances to it:

=========================================  ======  ========  ==========
Shape                                      Width   Distance  Kit's rule
=========================================  ======  ========  ==========
Signal wire on the next track              0.20    0.22      0.21
TopVia1 pad on a rail, 0.62 um square      0.62    0.22      0.21
SRAM strap, 0.58 um wide, long             0.58    0.24      0.24
=========================================  ======  ========  ==========

The pad is under 1 um long, so the kit's wider spacing for wide metal does not
apply to it. The strap width of 0.58 um is the widest that keeps 0.24 um to both
of its reserved neighbours.

Power grid
----------

=====================  ==========  ==================================================
Layer                  Width (um)  Where
=====================  ==========  ==================================================
Metal1 rails           0.44        Every row boundary, VDD and VSS alternating
TopMetal1 stripes      16          Over the whole core; VDD at 25.2 + 100.8 i um and
                                   VSS at 75.6 + 100.8 i um from the core's west
                                   edge (centres)
Metal5 straps          0.58        Over the SRAMs only, one net every 7.56 um,
                                   centred on y = 1.26 k um
=====================  ==========  ==================================================

Each crossing of a rail with a TopMetal1 stripe of its net has one via stack of
single cuts, ending in one TopVia1 on a 0.62 um Metal5 pad centred on the rail.
The SRAM straps cross the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins with Via4 arrays and meet each TopMetal1 stripe of their net with one
TopVia1, where the strap widens to the pad. The TopMetal1 stripes are the
block's supply pins.

The stripe pitch is set by the history SRAMs: at 100.8 um each 236.8 um SRAM
lies under at least two stripes of each net. The width gives TopMetal1 a
density of 32%, above the kit's 25% minimum, so the chip needs no TopMetal1 fill
over the block.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply on VDD and on VSS. The chip feeds the block where
its TopMetal2 straps cross our TopMetal1 stripes. For the ir check we take the
chip's TopMetal2 straps to run east-west at a pitch of 100.8 um, centred on
y = 50.4 + 100.8 j um from the core's south edge, so the feed points are the
crossings of those lines with our stripe centres.

For 100 mW at 1.2 V (83 mA on each net, some 40% over a first estimate of the
logic and SRAMs) the drop on one net adds up as follows. A rail carries about
0.44 uA per um, the stacks sit 100.8 um apart on it, and each stack is about
84 ohm with the kit's cut resistances.

=============================================  ===========
Part                                           Drop (mV)
=============================================  ===========
Via stack, 44 uA through 84 ohm                3.7
Metal1 rail between two stacks                 0.2
TopMetal1 stripe between two feed points       under 0.1
Total                                          4.0
=============================================  ===========

That is 0.3% of the supply, a ninth of the limit, so the stripes could be
spaced further apart for the drop alone. The ir check at sign-off replaces this
estimate with the workload's power.

Metal5 density
--------------

The block is not filled. Track-width Metal5 on two tracks in three cannot
reach the kit's 35% minimum, and fill on the reserved tracks would take them
from the chip, so Metal5 density is left to the chip's fill, which must keep
off the reserved tracks only where chip wires use them.
