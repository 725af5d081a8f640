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

Clocks
------

The block has two clock ports, ``clk`` and ``hclk``, each with its own tree
built by the flow from the port. The chip drives each port and must allow for
the insertion delay below when it balances its own tree. The port budgets of
both clocks are measured from the mean arrival at the port registers, so a chip
that balances to the mean register insertion sees the budgets as specified.

The figures come from ``make clock-tree`` on the routed database of the
signed-off run (Runs, Closure run), timed one corner per session with
parasitics extracted from the layout by the kit's nominal rules. Insertion
delay is the arrival at a sink's clock pin after the port, without derates, in
ns. Sign-off times the slow corner with maximum RC and puts the mean ``clk``
arrival at the port registers at 1.463 ns there, so a chip that balances
against the slow corner should take sign-off's figure.

=========================================  ======  ======  ======
``clk``                                    slow    typ     fast
=========================================  ======  ======  ======
Registers, insertion min                   1.320   0.850   0.589
Registers, insertion mean                  1.376   0.888   0.614
Registers, insertion max                   1.423   0.921   0.635
Registers, skew                            0.103   0.071   0.047
SRAM clock pins, insertion min             0.664   0.437   0.310
SRAM clock pins, insertion mean            0.955   0.620   0.433
SRAM clock pins, insertion max             1.194   0.770   0.533
=========================================  ======  ======  ======

=========================================  ======  ======  ======
``hclk``                                   slow    typ     fast
=========================================  ======  ======  ======
Registers, insertion min                   0.581   0.378   0.262
Registers, insertion mean                  0.584   0.380   0.264
Registers, insertion max                   0.594   0.383   0.265
Registers, skew                            0.013   0.006   0.003
=========================================  ======  ======  ======

The ``clk`` tree reaches 6,362 registers and the six SRAM clock pins through
597 buffers, 481 inverters and 21 clock gates, with 12 to 15 levels from the
port to a register. The SRAMs are clocked early on purpose, 0.42 ns ahead of
the registers' mean at the slow corner, which gives their read data time to
reach the capture registers: the two delay SRAMs sit at level 7 and the four
history SRAMs at levels 9 to 11. The ``hclk`` tree reaches 88 registers through
7 buffers and 17 inverters, all at level 6.

Each clock gate is an ``sg13g2_slgcp_1`` whose scan enable is ``scan_en``, so
that the gated registers shift, and drives one net to its registers. 2,753 of the ``clk``
registers sit behind a gate.

=============================================  =====  =========  ===============
Gate                                           Count  Registers  Level
=============================================  =====  =========  ===============
Regenerator data path, one per carrier         4      368 each   8 or 9
Regenerator symbol window, one per carrier     4      176 each   9 or 10
Tap products, real and imaginary per order     12     18 each    11
Register file                                  1      361        9
=============================================  =====  =========  ===============

Hand-off views
--------------

``make views`` writes the views that the chip takes into ``build/views/``. All
of them come from the routed database of the flow, and once the block is routed
the views and their checks take about two minutes. A view is made again when the
routed database, the constraints or the scripts that make it change in content.
The command ends with two checks, and both must print PASS.

================  ==========================================  ===============================  ==================
File              Contents                                    Made by                          Corner
================  ==========================================  ===============================  ==================
nlic.gds          Layout, merged with the cells and SRAMs     The flow's GDS step, copied
nlic.lef          Abstract: pins, supply pins, blockages      ``write_abstract_lef`` and
                                                              ``flow/abstract.py``
nlic.v            Netlist without supplies or fill cells      ``write_verilog``
nlic_pg.v         Netlist with the supply pins of every cell  ``write_verilog
                  and SRAM                                    -include_pwr_gnd``
nlic_slow.spef,   Parasitics with couplings, one set for      ``extract_parasitics`` with the  One RC model only,
nlic_typ.spef,    each model                                  kit's rules                      see below
nlic_fast.spef
nlic_slow.lib     Timing model of functional mode             ``write_timing_model``           1.08 V, 125 C
nlic_typ.lib      Timing model of functional mode             ``write_timing_model``           1.20 V, 25 C
nlic_fast.lib     Timing model of functional mode             ``write_timing_model``           1.32 V, -40 C
                                                                                               (SRAMs -55 C)
nlic_func.sdc     Constraints of functional mode              ``write_sdc``                    Any
nlic_shift.sdc    Constraints of scan shift                   ``write_sdc``                    Any
nlic_pins.csv     Pin order                                   ``flow/pin_order.py``
================  ==========================================  ===============================  ==================

Abstract
~~~~~~~~

The chip may cross the block on the reserved Metal5 tracks and nowhere else.
The abstract writer either grows our Metal5 wires until they merge into one
blockage over the block, or closes the layer whole, and both would take those
tracks from the chip. ``flow/abstract.py`` therefore closes Metal1 to Metal4 and
TopMetal1 over the whole block, apart from one routing pitch around each signal
pin, and closes Metal5 in strips between the reserved tracks. Each reserved
track (y = 0.63 + 1.26 k um) is left open 0.62 um wide, which is one 0.20 um
wire with 0.21 um of spacing on either side. The Metal5 blockage carries
``DESIGNRULEWIDTH 0.2``, so that a router spaces to it as to a wire of the least
width. Our own Metal5 shapes all lie inside the strips, which the compliance
report measures on the routed DEF. TopMetal2 has no blockage. The supply pins
``VDD`` and ``VSS`` are the TopMetal1 stripes of the grid.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in an OpenROAD session of its own, because with
several corners loaded the fast model would get the slow corner's clock-to-output
times. The session reads the functional constraints with the clocks propagated,
extracts the parasitics, writes the SPEF and reads it back, and then writes the
model. Two kinds of lines are left out of the constraints for the models:
``set_driving_cell``, whose drive would be counted into the clock ports' arcs,
and ``set_timing_derate``, because the chip applies its own on-chip variation to
the model as to any cell.

A model holds setup and hold arcs from ``clk`` or ``hclk`` on every timed input,
clock-to-output arcs on every output, and the clock tree delay of both clock
ports. The arcs count from the clock ports, so they include our clock tree
(about 1.4 ns on ``clk`` at the slow corner, the model's ``max_clock_tree_path``),
and the chip's tree must allow for that latency. ``rst_n`` has a setup arc only,
because the constraints give it no hold relation. Some ports have no arcs in
functional mode: ``scan_en`` and ``test_mode`` are held by case analysis,
``scan_out`` is held low, and ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not
read.

The models leave out the following.

* They come from one routed database with one extraction, and contain no
  on-chip variation. Their setup and hold tables contain no clock uncertainty
  either: when we wrote the slow model with and without it, only
  ``minimum_period`` changed.
* The model writer leaves out exceptions given with ``-through`` or ``-to``, and
  warns of it (LPN-0006). In our constraints these are the bounds of the clock
  crossings, which end at the synchronizers or start at the AHB holding
  registers. We checked once on this database, with ``find_timing_paths`` from
  every input, that no port path falls under them. The only port that reaches a
  synchronizer is ``hresetn``, at its reset pins, and that exception covers only
  paths launched by ``clk``.
* There is no model of scan shift. The chip times shift with the netlist,
  ``nlic_shift.sdc`` and the SPEF.
* The kit's extraction rules hold a single RC model without corners, so the
  three SPEF files hold the same parasitics. They differ only in the last digit
  of a few values, from the order in which the extraction threads add them up.
  Each file is named after the model that was made with it, not after an RC
  corner.

Checks
~~~~~~

``scripts/check_views.py`` compares the abstract, the netlist and the three
models port by port (43 ports, 257 bits), by name, direction and bus width.
OpenSTA must read each model, and OpenROAD the abstract with the kit's
technology LEF, without an error or a warning. Every model's arcs must match the
clocks of the input and output delays in ``nlic_func.sdc``. The check also holds
the abstract's blockages to the rules above and the GDS to one top cell ``nlic``
of the abstract's size. Last, each model is timed in OpenSTA inside a wrapper,
and so is the flat netlist with the same corner's libraries and SPEF. Every
timed port gets a delay of zero to its clock, and the worst setup and hold slack
of each port is compared. A model may be at most 2 ps more optimistic and 20 ps
more pessimistic than the flat netlist. The ``make views`` run on the routed
database of the closure run (commit ``2e8c6c2``, Runs, Closure run) gave these
differences:

======  ===========  ======================
Corner  Port checks  Model slack minus flat
======  ===========  ======================
slow    483          -8.6 to +0.5 ps
typ     483          -4.5 to +0.5 ps
fast    483          -2.8 to +0.4 ps
======  ===========  ======================

``make views-selftest`` feeds each check a bad input, and passes only when
every check fails on it with a FAIL line:

=============================================  ======================================================
Bad input                                      Verdict
=============================================  ======================================================
Pin file with ``comp_i[0]`` and ``comp_i[1]``  pin order: FAIL, place 30 of the south edge holds
swapped                                        ``comp_i[1]`` where the interface puts ``comp_i[0]``
Slow model with ``comp_valid`` timed from      views: FAIL, ``comp_valid`` has arcs from ``hclk``,
``hclk``                                       the SDC asks for ``clk``
Abstract with ``clean_valid`` an input         views: FAIL, ``clean_valid`` is an input in the
                                               abstract and an output in the netlist
Fast model against the slow flat netlist       views: FAIL, a setup slack 1.8 ns above and a hold
                                               slack 1.3 ns below the flat netlist's
=============================================  ======================================================

Constraints
~~~~~~~~~~~

``nlic_func.sdc`` and ``nlic_shift.sdc`` are written by ``write_sdc`` on the
routed database after the mode's own file has been read with the clocks
propagated. The port delays there name the register nearest the mean clock
arrival, which the mode's own file finds with the sign-off helper. The files
therefore need the block's netlist, and serve to time the block with its SPEF,
not a model. ``write_sdc`` writes the drive of each input with the name of the
slow library, which a session with only the fast libraries refuses (STA-0115),
so those lines are replaced by the mode's own ``set_driving_cell``. A written
file is handed over only when it gives exactly the report of the mode's own
file: worst slack, total negative slack, ``check_setup`` and the 100 worst
endpoints of each path group at the slow and fast corners (1,493 lines alike
for func and 1,489 for shift).

Pin order
~~~~~~~~~

``nlic_pins.csv`` lists every signal pin with its direction, edge, layer and
centre in um from the die's origin (columns ``pin``, ``direction``, ``edge``,
``layer``, ``x_um``, ``y_um``). The south edge comes first from west to east,
then the west edge from south to north. ``flow/pin_order.py`` writes it from the
routed DEF and checks it against Pin order in the NLIC interface: the same bits
as the port table with the same directions, the groups of each edge in their
order, the port-list order inside each group with bus bits from 0 upwards,
Metal4 on the south edge and Metal3 on the west edge. The routed block gives
151 south and 106 west pins in that order. The supply pins are not in the file.

What was not run
~~~~~~~~~~~~~~~~

No chip-level run has read these views yet. No router has tried the pins and
reserved tracks of the abstract, no chip has been timed with the models, and
the SPEF has not been compared with the sign-off extraction.
