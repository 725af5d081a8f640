NLIC integration notes
======================

The block is a rectangle of about 1.6:1 with its long edge south. Its signals
use Metal1 to Metal5, its power grid Metal1, Metal5 and TopMetal1, and TopMetal2
is left to the chip. The die's origin is its lower-left corner, and every figure
below is taken from there. These notes describe release 4.1, which is release
4.0, the 150 MHz grade of release 3.1's function, with two mends, and say what
a chip changes to take it (Release 4.1 and Release 4.0 at 150 MHz, below).
Release 4.1 keeps release 2.1's outline, pins
and pin order, SRAM places, Metal5 tracks, power grid and spare grid, so a chip
planned for release 2.1 or later can place it unchanged (Hand-off views).
Sections that give figures of release 4.1 or 4.0 name the run that made them (NLIC
runs); sections that name release 3.0 or release 2.0 give figures measured on
those layouts and not taken again since, where the layout they describe did
not change in kind. Release 2.2 is a metal-only change of release 2.1's layout
(Spares used by release 2.2). The last section gives the figures in which
releases 1.0 and 1.1 differ.

Release 4.1
-----------

Release 4.1 mends two faults of release 4.0's RTL and is laid out again from
RTL by release 4.0's flow, with the same outline, pins, pin order, SRAM places,
Metal5 tracks, power grid and spares. A chip that takes it in place of release
4.0 changes nothing in its floorplan or routing. It takes the views of
``views/4.1/``, whose abstract differs from release 4.0's only in the pins'
antenna areas, and balances its tree to the new insertion delay (Clocks).
Software sees two changes, and ``ID`` stays 0x4E4C0003:

* A carrier is lost once its frame has waited ``TIMEOUT`` periods or more in
  a row, also when ``TIMEOUT`` is written or lowered below a wait already
  passed (NLIC specification, Carrier loss).
* After a core reset, core-ready stays low for 24 ``clk`` cycles after the core
  leaves reset, so transfers end with ERROR for about twelve ``hclk`` cycles
  after the release, and after ``hresetn`` the slave waits for core-ready in
  its first fifteen cycles (Resets).

Release 4.0 at 150 MHz
----------------------

Release 4.0 does at its ports and registers exactly what release 3.1 does,
``ID`` 0x4E4C0003 included, with ``clk`` at 6.667 ns. A chip that takes it in
place of release 3.1 changes these:

* ``clk`` runs at 150 MHz (6.667 ns), and the block takes in and puts out one
  sample every eight cycles, 18.75 MS/s. ``hclk`` stays at 50 MHz, and the
  scan clocks at 25 MHz.
* The port budgets are absolute times and do not change: inputs and outputs
  of the composite, clean and ready ports keep 3.0 ns outside the block, the
  decisions 3.4 ns, AHB-Lite 10 ns. Inside the block they now leave 3.44 and
  3.04 ns of the shorter period (NLIC specification, Clocks, resets and
  modes), so the chip's own paths to and from the block must meet the same
  3.0 and 3.4 ns at 6.667 ns.
* The crossings' and ``rst_n``'s bound inside the block is one period rounded
  down to 0.1 ns, 6.6 ns.
* The clock tree is about 0.12 ns later than release 3.1's and 0.26 ns later
  than release 3.0's (Clocks), so the chip balances its tree to the new
  insertion delay from the 4.0 timing models.
* Test adds a ``capture`` mode to the constraints (``views/4.0/nlic_capture.sdc``):
  ``test_mode`` high, ``scan_en`` low, both clocks at 40 ns, and the capture
  pulses ``clk`` and ``hclk`` apart. It times ``scan_en``'s fall into every
  scan and gate test enable and the observe flip-flops' capture, which
  ``func`` and ``shift`` do not.
* Power on the workload rises with the clock (NLIC releases,
  Release 4.0).

The abstract, pins, pin order and outline equal release 2.1's, so nothing
changes in the chip's floorplan or routing.

Outline
-------

Release 2.1's outline was derived from the netlist of its RTL freeze
(``1acb400``). Its core held the standard cells (every flip-flop counted as the
scan flip-flop it becomes), the spare cells (Spare cells) and the six SRAMs at
50% utilization, and is a whole number of 3.78 um rows and 0.48 um sites.
Release 3.0 keeps that core. ``flow/floorplan.py`` holds it at 297 rows of
3,733 sites instead of sizing it from the netlist, and its output equals release
2.1's line for line. Release 3.0's netlist starts at 50.8% utilization there
(Specification, Floorplan), and the routed block reaches 53.6% in the sign-off
record run. The die adds two rows (7.56 um, and 7.68 um across) on
each side for the pins and their first turns. The core's lower edge then lies on
a multiple of 1.26 um, the period of the Metal5 tracks below, so the track
pattern is the same whether it is counted from the die or from the rows.

================================  ==============================================
Item                              Releases 2.1 to 3.0 (um)
================================  ==============================================
Die                               1807.2 by 1137.78 (2.056 mm2)
Core                              1791.84 by 1122.66, lower-left corner at
                                  (7.68, 7.56)
Rows                              297 rows of 3733 sites
Delay SRAMs 0 and 1               Lower-left corners at (7.68, 1010.52) and
                                  (611.72, 1010.52)
History SRAMs, carriers 0 to 3    Lower-left corners at x = 1562.72 and
                                  y = 1010.52, 846.72, 682.92 and 519.12
================================  ==============================================

The rows and SRAM places in the table are read from release 3.0's routed DEF.
The two delay SRAMs sit side by side in the north-west corner and the four
history SRAMs in a column down the east edge with 45 um channels, all upright,
so their pins on the lower edge face south into the logic and the channels.
Each SRAM's lower edge lies on the 1.26 um period. A placement blockage keeps
cells two rows away from each SRAM's pin edge and one row away from its other
edges.

Pins
----

The pin order is the one given under Pin order in the NLIC interface. South
pins are on Metal4 and run west to east: ``clean_``, ``comp_``, ``clk`` and
``rst_n``, then ``dec0_`` to ``dec3_``. West pins are on Metal3 and run south to
north: the AHB-Lite group from ``hclk``, then the scan group. All pins of an
edge share one pitch, a multiple of 3.36 um so that they lie on both the
0.42 um and the 0.48 um track grids, with three empty places between groups.
The west pins stop below the keep-out of the delay SRAMs. Every pin centre lies
0.36 um inside its edge. The positions below are those of ``nlic_pins.csv``
(Pin order), written from the routed DEF.

=====  ======  ====  ==========  =================================  ===================
Edge   Layer   Pins  Pitch (um)  First and last pin centre (um)     Between groups (um)
=====  ======  ====  ==========  =================================  ===================
south  Metal4  151   10.08       x = 54.72 (``clean_valid``) to     40.32
                                 1748.16 (``dec3_phase[16]``)
west   Metal3  106   6.72        y = 138.60 (``hclk``) to 864.36    26.88
                                 (``scan_out[7]``)
=====  ======  ====  ==========  =================================  ===================

Metal5 tracks
-------------

Our Metal5 tracks are at the kit's 0.42 um pitch, offset 0.21 um from the row
boundaries, so every rail lies midway between two of them. One track in three
is the chip's. These reserved tracks run east-west at y = 0.63 + 1.26 k um for
k = 0 to 902, that is from y = 0.63 to 1137.15 um, which puts one 0.63 um either
side of each rail and one through the middle of each row. The block has no
wire, via or pad of its own on them, power included, and its router sees only
the other two tracks of each three (y = 0.21 + 1.26 k and 1.05 + 1.26 k um).

On each reserved track the chip may run one straight Metal5 wire, 0.20 um wide
and centred on the track, across the whole width of the die (x = 0 to
1807.2 um) and over the SRAMs. The abstract leaves exactly that room. Its
Metal5 blockage has a gap 0.62 um wide over every reserved track
(y = 0.32 + 1.26 k to 0.94 + 1.26 k um) from the west edge of the die to the
east edge, which holds the wire and the kit's Metal5 spacing of 0.21 um on
either side. A wider wire or a jog off the track does not fit the gap, and a via
over the block has nowhere to land, because Metal4 and TopMetal1 are closed
there (Abstract).

Our nearest Metal5 shapes keep these distances to a 0.20 um wire on a reserved
track:

=========================================  ======  ========  ==========
Shape                                      Width   Distance  Kit's rule
=========================================  ======  ========  ==========
Signal wire on the next track              0.20    0.22      0.21
TopVia1 pad on a rail, 0.62 um square      0.62    0.22      0.21
SRAM strap, 0.58 um wide, long             0.58    0.24      0.24
=========================================  ======  ========  ==========

The pad is under 1 um long, so the kit's wider spacing for wide metal does not
apply to it. The strap width of 0.58 um is the widest that keeps 0.24 um to both
of its reserved neighbours. On release 3.0's routed DEF the compliance report of
the own checks measured all 48,578 of our Metal5 shapes against such a wire on
every reserved track and found none too near.

Power grid
----------

=====================  ==========  ==================================================
Layer                  Width (um)  Where
=====================  ==========  ==================================================
Metal1 rails           0.44        Every row boundary, VDD and VSS alternating
TopMetal1 stripes      16          The full height of the die; VDD at 25.2 +
                                   100.8 i um (i = 0 to 17) and VSS at 75.6 +
                                   100.8 i um (i = 0 to 17) from the core's west
                                   edge (centres), 18 stripes of each net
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
lies under at least two stripes of each net.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply on VDD and on VSS, and it is the block's own
share. It is measured from our TopMetal1 pins down to the cells and SRAMs, with
ideal supplies at the feed points below. The chip's own drop, from its supply
to those points, adds to ours and has to be budgeted on top of it.

The chip feeds the block where its TopMetal2 straps cross our TopMetal1
stripes. For the ir check we take the chip's TopMetal2 straps to run east-west
at a pitch of 100.8 um, centred on y = 50.4 + 100.8 j um from the core's south
edge (j = 0 to 10, so y = 57.96 to 1065.96 um from the die's origin), and the
feed points are the crossings of those lines with our stripe centres. That
gives 198 feed points on each net, which ``flow/feed_points.py`` writes from
the routed DEF into ``signoff/nlic.toml``.

When the grid was designed, on release 1.0's outline, we estimated the drop by
hand, and the estimate has not been worked out again for release 2.0's smaller
core. For 100 mW at 1.2 V (83 mA on each net, some 40% over a first estimate of
the logic and SRAMs) the drop on one net adds up as follows. A rail carries
about 0.44 uA per um, the stacks sit 100.8 um apart on it, and each stack is
about 84 ohm with the kit's cut resistances.

=============================================  ===========
Part                                           Drop (mV)
=============================================  ===========
Via stack, 44 uA through 84 ohm                3.7
Metal1 rail between two stacks                 0.2
TopMetal1 stripe between two feed points       under 0.1
Total                                          4.0
=============================================  ===========

That is 0.3% of the supply, a ninth of the limit, so the stripes could be
spaced further apart for the drop alone.

The ir check of release 3.0's sign-off record run replaces this estimate. It
solved each net with the power of the bench's ``workload`` run at the typical
corner, 40.60 mW at 1.2 V, with ideal supplies at the net's 198 feed points. The
power leaves out glitches, because its activity comes from a simulation without
cell delays.

=====  ===========  ==========  ============  =====
Net    Feed points  Worst drop  Of the 1.2 V  Limit
=====  ===========  ==========  ============  =====
VDD    198          3.78 mV     0.31%         3%
VSS    198          4.03 mV     0.34%         3%
=====  ===========  ==========  ============  =====

The check puts the worst point on each net at a clock buffer
(``clkbuf_2_2__f_clk`` on VDD and ``clkbuf_7_8_0_clk`` on VSS). The estimate
spreads the current evenly along the rails, and the check's VSS figure
already reaches it at 40.60 mW against the estimate's 100 mW. The drop was
computed at the typical corner only.

Density
-------

The block holds no metal fill on any layer. The sign-off DRC of every release
left density unchecked. Every
density rule of the kit is therefore left to the chip, which judges it on the
merged layout: at least 35% of Metal1 to Metal5 and 25% of TopMetal1 and
TopMetal2 over the chip, and at least 25% of Metal1 to Metal5 in every 800 by
800 um window, stepped by 400 um. The block is 1,807 um wide, so a column of
those windows always lies within its width. It is only 1,138 um tall, so a
window lies wholly inside it only where the chip puts a window row's lower edge
in the block's lowest 337.78 um, and elsewhere some window still has more than
737 um of its height over the block. Either way the chip's fill has to go into
the block's own area as well as around it.

We counted the density of each layer once with KLayout, not by a committed
script, on the merged ``nlic.gds`` of release 2.0's hand-off views, as the area
of the merged drawn shapes, the SRAMs' own included, over the die. These are
averages over the whole block, not window figures.

=========  =======  ==================================================
Layer      Density  Note
=========  =======  ==================================================
Metal1     26.4%
Metal2     10.5%
Metal3     12.7%
Metal4     11.3%
Metal5     5.7%     Not filled, see below
TopMetal1  31.2%    The grid's stripes, so no fill is needed
TopMetal2  0        The chip's, with no shape or blockage of ours
=========  =======  ==================================================

Track-width Metal5 on two tracks in three cannot reach the minimum, and fill
on the reserved tracks would take them from the chip, so we leave Metal5 fill to
the chip. Its fill may use a reserved track that carries no chip wire. On the
other tracks it has to keep the kit's spacing to our wires and straps, which the
abstract hides inside its blockage strips, so fill over the block is made from
the GDS. TopMetal2 carries nothing of ours, the GDS has no shape on it or on
TopVia2, and its density over the block is wholly the chip's.

Clocks
------

The block has two clock ports, ``clk`` and ``hclk``, each with its own tree
built by the flow from the port. The chip drives each port and must allow for
the insertion delay below when it balances its own tree. The port budgets of
both clocks are measured from the mean arrival at the port registers, so a chip
that balances to the mean register insertion sees the budgets as specified.

The figures come from ``make clock-tree`` (``scripts/clock_tree.tcl`` and its
summary) on release 4.1's routed database (run 53, the layout of the release
run), timed one corner per session with parasitics extracted from the layout
by the kit's nominal rules. Insertion delay is the arrival at a sink's clock
pin after the port, without derates, in ns. Sign-off times the slow corner
with maximum RC, so a chip that balances against the slow corner should allow
for the sign-off's somewhat later figures.

=========================================  ======  ======  ======
``clk``                                    slow    typ     fast
=========================================  ======  ======  ======
Registers, insertion min                   1.536   0.974   0.653
Registers, insertion mean                  1.617   1.025   0.685
Registers, insertion max                   1.712   1.089   0.731
Registers, skew                            0.175   0.116   0.078
SRAM clock pins, insertion min             1.113   0.704   0.471
SRAM clock pins, insertion mean            1.263   0.799   0.535
SRAM clock pins, insertion max             1.467   0.927   0.621
=========================================  ======  ======  ======

=========================================  ======  ======  ======
``hclk``                                   slow    typ     fast
=========================================  ======  ======  ======
Registers, insertion min                   1.126   0.713   0.463
Registers, insertion mean                  1.132   0.718   0.467
Registers, insertion max                   1.137   0.721   0.469
Registers, skew                            0.011   0.008   0.007
=========================================  ======  ======  ======

The ``clk`` tree reaches 5,524 registers and the six SRAM clock pins through
1,421 buffers and 98 clock gates, with no inverter, and has 9 or 10 levels from
the port to a register. The SRAMs are clocked early on purpose, 0.354 ns ahead
of the registers' mean at the slow corner, which gives their read data time to
reach the capture registers. The SRAMs sit at levels 7 to 9. The ``hclk`` tree
reaches 89 registers through 21 buffers, all at level 5. The mean register
insertion of ``clk`` at the slow corner is 1.617 ns, against 1.511 ns in
release 3.0, 1.650 ns in release 3.1 and 1.774 ns in release 4.0, and the chip's
own tree must take up the difference when it takes release 4.1 in place of an
earlier release.

Above the gates the ``clk`` tree keeps release 2.1's trunk, with 400 um between
buffers (``flow/cts.tcl``). Before the tree is built each gate is moved to the
centre of the registers it drives, and the leaf clusters use ``sg13g2_buf_1``
and ``sg13g2_buf_2`` only. On release 3.0's routed DEF, 1,049 of the 1,351 buffers of
both trees drive registers or SRAMs, 247 of them ``sg13g2_buf_1`` and 802
``sg13g2_buf_2``. The other 302, from ``sg13g2_buf_1`` to ``sg13g2_buf_16``,
drive only buffers and gates. We counted these from the DEF's nets once, not
with a committed script.

Each clock gate is an ``sg13g2_slgcp_1`` whose scan enable is ``scan_en``, so
that the gated registers shift, and drives one net to its leaf buffers. The
specification (Clock gating) gives the groups behind each unit's gates and
their enables. Of release 4.0's 5,521 ``clk`` registers, 4,883 sit behind one
of its 98 gates (92 functional and the observation's six). The table below
is release 3.0's, before the observation and the 4.0 slot decode registers,
which are clocked directly; the level is that of the gate itself, counted
from the port.

=========================  =====  =========  ======
Unit                       Gates  Registers  Level
=========================  =====  =========  ======
Kernel tap, each of 2      11     367        6 or 7
Combiner and basis         5      499        6 or 7
Output                     2      84         6
Composite delay            3      116        7
Sequencer                  3      119        6 to 8
Mixer and NCO              16     804        5 to 7
Regenerator, each of 4     8      426        5 to 9
Intake, each of 4          1      57         5 to 7
Registers                  4      491        5 to 7
Memory test                1      51         7
Total                      92     4,830
=========================  =====  =========  ======

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``hclk`` are asynchronous, and the chip may drive them from related
or unrelated sources. Nothing crosses at the ports. Every functional port is
timed against the one clock that the NLIC interface gives it, apart from
``rst_n``, which is asynchronous (Resets). ``scan_en`` and ``test_mode`` reach
both domains but are held constant outside test. Inside the block the AHB slave
and the register file meet in a four-phase handshake, and these are its
crossings:

==============================  ============  ===================================================
Crossing                        Direction     How it crosses
==============================  ============  ===================================================
Request                         hclk to clk   Level, through a two-flop synchronizer
Acknowledge                     clk to hclk   Level, through a two-flop synchronizer
Core-ready                      clk to hclk   Level, through a two-flop synchronizer
Address, write and write data   hclk to clk   Qualified. Held by the slave while the request is
                                              high, and read only after the synchronized request
                                              has risen
Read data                       clk to hclk   Qualified. Held by the core while the acknowledge
                                              is high, and read only after the synchronized
                                              acknowledge has risen
==============================  ============  ===================================================

Each crossing has a ``set_max_delay`` of 6.6 ns, one ``clk`` period rounded
down to 0.1 ns, from the launching register to the first synchronizer stage or
to the register that takes the held data, with clock latency left out and no
hold check. The same bounds stand in all three modes. The crossings check of
release 3.0's sign-off record run counted 5,522 crossings, every one behind one
of these schemes or the reset synchronizer, and none unlisted. That check judges structure only. The stability
of the held data rests on the handshake, which the bench's ``ahb``,
``core_reset`` and ``ahb_reset`` runs exercise in simulation.

With the timing models the crossings are inside the block and need nothing from
the chip. A chip that times the netlist flat must keep the crossing exceptions
of ``nlic_func.sdc``, ``nlic_shift.sdc`` and ``nlic_capture.sdc`` as they are.
It must not time these paths as synchronous paths between related clocks, and
must not add a false path or a clock group between ``clk`` and ``hclk`` either,
because either can override the bounds and leave the crossings untimed.

Resets
------

The block has one reset for each clock domain, both active low.

===========  ======  =============================================================
Port         Domain  Behaviour
===========  ======  =============================================================
``rst_n``    clk     Asserts the core reset at once, without a clock. Its release
                     passes the two-flop reset synchronizer, so the core leaves
                     reset on the second ``clk`` edge after ``rst_n`` rises. The
                     pin is timed as an asynchronous input, with 6.6 ns at most
                     (one ``clk`` period rounded down to 0.1 ns) to the
                     synchronizer and no hold check.
``hresetn``  hclk    Resets the AHB slave directly, with no synchronizer, so that
                     the slave takes a transfer in the first cycle after release as
                     AHB-Lite expects. It may assert at any time but must be
                     released on ``hclk``, because it is timed as an ``hclk`` input
                     with the AHB budget of 10 ns.
===========  ======  =============================================================

Either reset may come alone at any time, and the other domain goes on. The
NLIC interface (Resets, and Where requests meet) gives the outcome of every
transfer. In short:

* While the core is in reset every stream ready and ``clean_valid`` is low, and
  the slave answers each NONSEQ or SEQ transfer with ERROR and no effect, and
  IDLE and BUSY with a zero-wait OKAY. A transfer in flight when ``rst_n``
  asserts ends with ERROR, unless the slave has already seen its acknowledge.
  After the release, transfers still end with ERROR until core-ready has crossed
  back. Registers, coefficients and counters return to their reset values, and
  the streams wait for the next marker.
* While only ``hresetn`` is asserted the core keeps streaming and its registers
  keep their values. A write in flight is made in full or not at all, because
  the slave's address, write and write-data registers and the core's read-data
  register have no functional reset. A transfer in the first cycle after release
  is accepted and held in wait states until the core has dropped the
  acknowledge of the earlier transfer.

No reset sequence is required. Both resets must be asserted once after power-up,
and each released with its clock running. Their order is free. If ``hresetn`` is
released while the core is still in reset, a transfer in the first fifteen
``hclk`` cycles after the release waits for core-ready until then, and from then
on every transfer ends with ERROR while core-ready is low. Software that
releases both resets together should therefore retry a transfer that ends with
ERROR. A short ``rst_n`` pulse needs no minimum width from the chip, because
core-ready stays low for 24 ``clk`` cycles after the core leaves reset, long
enough for the slave to see it low (NLIC interface, Resets). The bench's
``reset_cut`` run cuts a write, a memory test start and a read with ``rst_n``
pulses of about 3, 10 and 27 ns that fall at every 1 ns step of the address
phase and the first data cycle, and its other runs hold ``rst_n`` low for at
least 12 ``clk`` cycles. Pulses under 3 ns have not been simulated. No minimum
pulse width has been derived for ``hresetn``. The bench holds it low for at
least four ``hclk`` cycles, and in its ``ahb_pulse`` run for one (19.5 ns),
released while the core still holds the acknowledge of a coefficient read.

Test
----

Scan
~~~~

Scan is full. Every flip-flop except the eight synchronizer stages, four on each
clock, is a scan flip-flop (``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbpq_2`` where
timing repair upsized it), 5,511 in all, 32 of them the observe flip-flops of
the SRAM inputs (NLIC specification, Observation of the SRAM inputs). They
form eight chains, and no chain crosses between the clocks.

=====  =========  ==========  ==============  ===============
Chain  Clock      Flip-flops  Input           Output
=====  =========  ==========  ==============  ===============
0      ``clk``    792         ``scan_in[0]``  ``scan_out[0]``
1      ``clk``    793         ``scan_in[1]``  ``scan_out[1]``
2      ``clk``    793         ``scan_in[2]``  ``scan_out[2]``
3      ``clk``    792         ``scan_in[3]``  ``scan_out[3]``
4      ``clk``    793         ``scan_in[4]``  ``scan_out[4]``
5      ``clk``    793         ``scan_in[5]``  ``scan_out[5]``
6      ``clk``    793         ``scan_in[6]``  ``scan_out[6]``
7      ``hclk``   84          ``scan_in[7]``  ``scan_out[7]``
=====  =========  ==========  ==============  ===============

The lengths are those of release 4.0's routed netlist (run 51), as the scan shift check
reported them. The seven ``clk`` chains stay within one flip-flop of each
other.

===========================  ==================  ====================  ====================
Port                         ``func``            ``shift``             ``capture``
===========================  ==================  ====================  ====================
``scan_en``                  0                   1                     0 (falls from 1)
``test_mode``                0                   1                     1
``rst_n``, ``hresetn``       In use              1, inactive           1, inactive
``clk``, ``hclk``            150 MHz, 50 MHz     25 MHz (40 ns) each   25 MHz (40 ns) each
===========================  ==================  ====================  ====================

``test_mode`` does three things. It routes ``rst_n`` around the reset
synchronizer straight to the core's reset pins, so that the tester controls
them. While ``scan_en`` is high as well, it holds every SRAM enable low, so that
a shift neither reads nor writes the SRAMs. It also gates ``scan_out``, which is
low whenever ``test_mode`` is low and so throughout ``func``. The clock gates
take ``scan_en`` as their test enable, so that the gated registers shift.
``test_mode`` does not open them, and with ``scan_en`` low they follow their
functional enables.

The chains were stitched by location after global placement
(``flow/scan_stitch.tcl``). Each clock domain is cut into bands from south to
north, one chain a band, and each band is run as a snake east and back west, so
that both ends of every chain lie near the scan pins on the west edge. Each
``scan_in`` has a buffer beside its pin, and each ``scan_out`` an AND gate with
``test_mode`` and a buffer. ``scan_en`` is buffered inside the block to every
scan flip-flop and clock gate.

``scripts/scan_shift.py`` is our own check of the chains. It traces every chain
in the routed netlist from ``scan_out`` back to ``scan_in``, requires the
``test_mode`` gate, one clock on each chain and every scan flip-flop on exactly
one chain, and then simulates a shift of 384 bits through all eight chains at
once, comparing every bit that comes out. The simulation has no delays, and the
shift timing is sign-off's ``shift`` mode. On release 3.1's routed netlist
(release run of ``9866048``) the check passed, and the ``shift`` mode's worst
slack over the three corners was +1.782 ns for setup (slow) and +0.082 ns for
hold (fast).

The block ships no test patterns and no constraints for a capture mode, and
sign-off timed only ``func`` and ``shift``. The capture that the SRAM input
observation needs (one ``clk`` edge at the shift clock with ``test_mode``
high and ``scan_en`` low) is given in the specification (Observation of the
SRAM inputs). Pattern generation and the capture clocking are the chip's. The eight synchronizer
flip-flops cannot be scanned, and the only paths between ``clk`` and ``hclk``
are the crossings above, which a capture that pulses both clocks has to mask.

Shadow logic
~~~~~~~~~~~~

From release 3.1 scan also observes the functional inputs of the six SRAMs
(``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN``), 27 pins on each
history macro and 59 on each delay macro, 226 in all. A tap on the net at each
pin feeds an XOR tree, and each tree ends in an observe flip-flop
(``shadow_observe_<m>_<t>``) on one of the seven ``clk`` chains. A fault on the
path into a macro pin, which neither the memory test nor the rest of scan
reaches, then shows in a captured bit.

``make shadow-faults``, one of the own checks, runs ``scripts/shadow_faults.py``
on the routed netlist to show that single stuck-at faults on those paths are
seen. It lists the legs of the test multiplexers by this rule. A leg cell is a
combinational cell on a path from a select register (``test_side`` in each
wrapper) or from the hold signal (``test_mode`` AND ``scan_en``, shared by the
six wrappers) to a tapped pin, or a buffer or inverter between such a cell and
the first flip-flop or logic gate behind it. That flip-flop or gate is a
driver. The fault list holds stuck-at 0 and stuck-at 1 on each pin of each leg
cell and on the output of each driver. The input pins of the macros are left
out, because a fault there is a branch inside the macro that the tap cannot
see, and so are the pins of the XOR trees, which are test logic.

The faults are simulated at the gate level on the routed netlist, with the cells
read from the typical Liberty, the SRAM models of the kit and the clock gate
model of the scan shift check. A C++ harness (``tests/scan/shadow_capture.cpp``)
loads a pattern into chains 0 to 6 with ``scan_en`` and ``test_mode`` high,
takes one ``clk`` capture with ``scan_en`` low, and unloads while it loads the
next pattern. ``hclk`` stays low, so chain 7 is neither loaded nor read. The
faults are put into a copy of the netlist as multiplexers on a fault number, so
that one compiled model runs all of them, split over four processes. A fault
acts only while ``scan_en`` is low. Otherwise a fault on the output of a select
register, which also drives the scan input of the next flip-flop, would show at
the observe positions through a broken shift rather than through the trees.

A fault counts as detected only when a bit unloaded from the chain position of
an observe flip-flop differs from the fault-free run. The SRAMs are enabled in
the capture cycle, so the read-data registers behind them also catch an address
or enable fault, one pattern later and through the array. A tester masks those
bits as unknown, and the check does not read them.

The patterns are 32 random fills of the chains (seed 1), and more come from an
SMT solver (z3). Before the simulation the solver is asked for each fault, on
the combinational cone in front of the macro pins and the observe flip-flops,
with all flip-flop outputs free, ``test_mode`` at 1 and ``scan_en`` at 0,
whether the input of any observe flip-flop can differ. Where one can, the answer
is a pattern, which is simulated for a fault that the random patterns miss.
Where none can, the solver is asked whether any macro pin can differ. If no pin
can, the fault is redundant, and its proof is written to
``build/checks/shadow-faults/proofs/`` as a file that z3 runs again. If a pin
can, the fault reaches the macro but no tree sees it, for example through an
even number of pins of one tree, and the check fails. The pattern that makes the
pin differ is then simulated to confirm it. The redundant faults also run
through the random patterns, where a detection would make them undecided. An
unknown answer, or a pattern that does not do in simulation what the solver
said, is undecided as well.

The check passes only when each fault is detected or proved redundant. It fails
on an undecided fault, a missing file, a netlist that it cannot read, a crash or
a time-out (30 minutes for each simulation and for the proofs). It prints the
figure and the faults not detected, and writes them with the run time to
``build/checks/shadow-faults/report.txt``, with each fault and its verdict in
``faults.txt`` beside it.

``make shadow-faults-selftest`` writes two bad copies of the routed netlist and
passes only when the check fails on both because faults reach a pin that no
observe flip-flop sees. ``tests/faults/cut_taps.py`` ties all tap inputs on
macro pin nets low. ``tests/faults/move_tap.py`` moves one tap from its pin net
to the input of the buffer or inverter that drives the pin, on the first pin in
macro and pin order that has such a driver.

==========================================  ======  ========  =========  ========  =======  ========
Netlist                                     Faults  Detected  Redundant  Pin only  Verdict  Run time
==========================================  ======  ========  =========  ========  =======  ========
Release 3.0, routed, no observation         4,252   0         7          4,245     FAIL     34 s
Release 3.1, routed, with the observation   4,716   4,709     7          0         PASS     243 s
The same with its taps cut                  4,716   0         7          4,709     FAIL     123 s
The same with one tap moved back            4,716   4,705     7          4         FAIL     233 s
Release 4.0, trees by pin count (run 49)    4,822   4,812     8          2         FAIL     253 s
Release 4.0, trees by shared nets (run 51)  4,746   4,738     8          0         PASS     291 s
==========================================  ======  ========  =========  ========  =======  ========

"Pin only" counts the faults that reach a macro pin but no observe flip-flop.
In release 4.0 the scan stage also swaps data pins between a macro's trees
until every set of data pins that shares a net in the four levels of logic
ahead of them meets some tree in an odd number of pins: the collar's write
value reaches the pins through a buffer tree, and a branch stuck at its
forcing value flips its pins together (run record Release 4.0 at 150 MHz).
Release 3.0's figure is from the routed netlist of its release run, and
release 3.1's from the release run of ``9866048``. The two bad netlists were
made from a routed netlist of the same flow inputs before that run, whose DEF
is byte-identical to the release run's, with 32 observe flip-flops and 194
XOR cells. Of its 4,709 detected faults, 4,562 fell
to the random patterns and 147 to the patterns from the solver. The seven
redundant faults are the hold signal stuck at 0, at the output of its gate and
at its six loads, because the hold is low in every capture. With one tap moved
back, the four faults of the buffer that drives ``A_MEN`` of history macro 0
reach the pin but no observe flip-flop. The run times were taken on a machine
shared with other runs.

SRAMs
~~~~~

Scan does not reach the six SRAMs. The shift holds their enables low, and for
pattern generation they are black boxes between the scan flip-flops that drive
their inputs and those that capture their outputs. The block tests them itself
with a memory built-in self-test that runs March C- on all six macros at once,
started and read by software over AHB-Lite (NLIC interface, Memory test). The
test reaches each macro through its functional port, by a 2:1 multiplexer in
each SRAM wrapper, and the specification (Memory built-in self-test) says what
it leaves untested.

Each kit macro also has a second set of ports for a BIST (``A_BIST_EN`` selects
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` in place of the functional
ports). Our wrappers (``nlic_sram_256x16`` and ``nlic_sram_256x48``) tie all of
them inactive, with ``A_BIST_EN`` low, and bring none of them out. A chip that
wants to test the macros with a BIST of its own would need a new version of
the block with those ports brought out to pins, which changes the RTL, the
pins and the layout.

Spare cells
-----------

The block carries spare cells in its base layers, so that a later fix can be
made by changing metal only. They stand in groups at the points of a regular
grid over the core. Every group holds the same cells: two NAND2, two NOR2, two
inverters, a buffer, a MUX2, an XOR2, an AND-OR and one scan flip-flop, all of
drive 1 or 2. Release 2.1 sized the spares at about 1% of its placed cells,
which gave 45 groups, and later releases hold that count. The placement hook
(``flow/spare_cells.tcl``) asks for 45 groups and picks the coarsest grid with
the core's aspect ratio that has enough points clear of the SRAMs, their
keep-outs and the channels between the history SRAMs by 10 um. In release 2.1's
core this gives release 2.1's grid, so every group keeps its name and grid
point. Points that are not clear get no group. In a group the flip-flop and the tie cells go on the
point's row and the gates on the row above, and the detailed placer then moves
them to legal sites nearby.

Every gate input is tied through a ``sg13g2_tielo`` or ``sg13g2_tiehi`` cell,
and each tie cell serves at most eight inputs because of the kit's fanout
limit. The NAND2 and AND-OR inputs are tied high and all others low. The gate
outputs are left open. Gates, tie cells and the tie nets are marked
dont_touch, so no repair step removes, resizes or buffers them.

The spare flip-flop is ``sg13g2_sdfrbpq_1``, the scan flip-flop that every flop
of the block is swapped to. It goes in before the scan chains are stitched,
with its clock on ``clk`` and D tied low, so the clock tree builder gives it a
leaf of the ``clk`` tree and the stitch puts it on a ``clk`` chain and its scan
enable on the ``scan_en`` tree. It shifts like every other flip-flop and is
part of the scan shift check. ``RESET_B`` is tied high rather than hung on the
core reset, so that the spares add no load to the reset tree. A fix that needs a
reset flip-flop wires ``RESET_B`` to a neighbour's reset net. The flip-flop is
not dont_touch, because the clock tree builder stops on a sink that it may not
touch.

The spares count in utilization like every other cell, and the spare flip-flop
gets the padding of the yield rule because it has six signal pins. None of the
gates has more than four.

A fix takes a group near the logic it changes, moves the inputs it needs from
the tie nets to the new signals and connects the output. Inputs that stay
unused remain tied. A spare flip-flop taken into use keeps its place on the
chain and its clock leaf, so the chains and the tree need no change.

.. Generated by scripts/spare_table.py from the routed DEF (make spare-table).

The routed block of commit ``c961c0b`` holds 495 spare cells in 45 groups, 0.86%
of its 57,672 standard cells (fill aside), and 135 tie cells that hold their
inputs. The grid has 9 columns and 6 rows of 199.1 um by 187.1 um over the core,
and 9 of its points lie too near an SRAM or a keep-out and have no group.

====================  ===================  =====  ==========
Cell                  Kind                 Count  In a group
====================  ===================  =====  ==========
``sg13g2_nand2_1``    NAND2                90     2
``sg13g2_nor2_1``     NOR2                 90     2
``sg13g2_inv_1``      Inverter             45     1
``sg13g2_inv_2``      Inverter             45     1
``sg13g2_buf_2``      Buffer               45     1
``sg13g2_mux2_1``     MUX2                 45     1
``sg13g2_xor2_1``     XOR2                 45     1
``sg13g2_a21o_1``     AND-OR (A1 A2 + B1)  45     1
``sg13g2_sdfrbpq_1``  Scan flip-flop       45     1
``sg13g2_tielo``      Tie low              90     2
``sg13g2_tiehi``      Tie high             45     1
Total                                      630
====================  ===================  =====  ==========

Each group's cells are named ``spare_<row>_<column>_<type>``, rows counted from
the south and columns from the west, both from 0. The position is the centre of
the group's cells as placed.

=============  ===  ======  =======  =======
Group          Row  Column  x (um)   y (um)
=============  ===  ======  =======  =======
``spare_0_0``  0    0       106.80   102.06
``spare_0_1``  0    1       305.04   102.06
``spare_0_2``  0    2       506.40   103.95
``spare_0_3``  0    3       701.04   102.06
``spare_0_4``  0    4       904.32   103.95
``spare_0_5``  0    5       1103.52  102.06
``spare_0_6``  0    6       1297.20  102.06
``spare_0_7``  0    7       1502.88  103.95
``spare_0_8``  0    8       1697.04  103.95
``spare_1_0``  1    0       104.16   292.95
``spare_1_1``  1    1       302.88   291.06
``spare_1_2``  1    2       506.16   291.06
``spare_1_3``  1    3       702.00   292.95
``spare_1_4``  1    4       900.96   292.95
``spare_1_5``  1    5       1107.36  292.95
``spare_1_6``  1    6       1296.96  289.17
``spare_1_7``  1    7       1498.80  292.95
``spare_1_8``  1    8       1698.48  292.95
``spare_2_0``  2    0       105.12   476.28
``spare_2_1``  2    1       303.36   478.17
``spare_2_2``  2    2       503.52   474.39
``spare_2_3``  2    3       706.08   476.28
``spare_2_4``  2    4       897.12   478.17
``spare_2_5``  2    5       1099.20  480.06
``spare_2_6``  2    6       1298.88  478.17
``spare_2_7``  2    7       1498.56  478.17
``spare_2_8``  2    8       1703.76  470.61
``spare_3_0``  3    0       108.96   665.28
``spare_3_1``  3    1       308.88   667.17
``spare_3_2``  3    2       507.84   665.28
``spare_3_3``  3    3       702.00   667.17
``spare_3_4``  3    4       903.12   667.17
``spare_3_5``  3    5       1099.68  665.28
``spare_3_6``  3    6       1303.20  669.06
``spare_3_7``  3    7       1501.20  667.17
``spare_4_0``  4    0       105.12   850.50
``spare_4_1``  4    1       301.44   850.50
``spare_4_2``  4    2       500.88   852.39
``spare_4_3``  4    3       702.24   850.50
``spare_4_4``  4    4       904.08   850.50
``spare_4_5``  4    5       1104.24  854.28
``spare_4_6``  4    6       1300.56  844.83
``spare_4_7``  4    7       1502.40  842.94
``spare_5_6``  5    6       1297.68  1039.50
``spare_5_7``  5    7       1500.00  1039.50
=============  ===  ======  =======  =======

.. End of the generated spare cell tables.

The 45 groups of release 3.0 stand at the same grid points as release 2.1's,
but the detailed placer legalized them among different cells, so no group
centre equals release 2.1's. The centres differ from release 2.1's by at most
10.08 um in x and 7.56 um (two rows) in y. Release 2.1's places, from its
routed block of commit ``d4f55e5``, are in these notes as they stand at commit
``c961c0b``, and release 2.2 keeps them. In release 3.0 all 495 spares are
tied again. On its routed DEF every gate input and every flip-flop's ``D`` and
``RESET_B`` lie on a tie net, and no gate output has a load.

Spares used by release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

This section applies to release 2.2's layout only. Release 3.0 builds ``SAT``
and ``ID`` from its RTL and uses no spare.

Release 2.2 takes 24 of the 495 spares into use in metal only, in four groups
(run record Release 2.2 metal-only ECO). Every other spare stays tied as
release 2.1 left it. ``eco/patch.py`` of release 2.2's tree (``ee2b5ec``)
chooses the groups nearest to the nets that each part taps and writes the list
into ``build/eco/reports/patch.txt``.

==============  =========================================  ==================  =====================
Group           Cells used                                 Place of the flop   Function
==============  =========================================  ==================  =====================
``spare_1_1``   NAND2, AND-OR, 2 NOR2, inverter (1),       297.12, 291.06      Tap 0's saturation
                scan flip-flop                                                 flag
``spare_1_2``   NAND2, AND-OR, 2 NOR2, inverter (1),       492.96, 283.50      Tap 1's saturation
                scan flip-flop                                                 flag
``spare_1_3``   2 NAND2, NOR2, inverter (1), MUX2,         695.04, 283.50      ``SAT``, its set and
                AND-OR, scan flip-flop                                         its clear
``spare_2_3``   2 NAND2, inverter (1), inverter (2),       694.08, 472.50      Read data bits 0 and
                AND-OR                                                         15
==============  =========================================  ==================  =====================

The three flip-flops keep their clock leaf and their place on the scan chain.
Their D pins take the new logic and their RESET_B pins the core reset net of
their nearest neighbour in place of the tie. After release 2.2 the spares left
are 85 NOR2, 84 NAND2, 45 XOR2, 45 buffers, 44 MUX2, 44 ``sg13g2_inv_2``, 41
``sg13g2_inv_1``, 41 AND-OR and 42 scan flip-flops. The flip-flop places above
are release 2.2's. The group places of releases 2.1 and 2.2 are given under
Spare cells.

Hand-off views
--------------

``make views`` writes the views that the chip takes into ``build/views/``. All
of them come from the routed database of the flow. A view is made again when the
routed database, the constraints or the scripts that make it change in content.
The command ends with two checks, and both must print PASS. ``make signoff``
builds the views ahead of the sign-off command and runs both checks again after
it (Checks).

Release 4.0's abstract, three timing models, three constraint files (``func``,
``shift`` and ``capture``) and pin order are committed in ``views/4.0/``. The
sign-off ``rebuilt`` check holds them equal to the ones built from the routed
database (8 of 8 in release 4.0's sign-off runs). Against release 2.1's
committed views they compare as follows.

================  ==============================================================
View              Release 4.0 against release 2.1
================  ==============================================================
Pin order         ``nlic_pins.csv`` is byte-identical.
Abstract          ``nlic.lef`` has the same size (1807.2 by 1137.78 um), pins,
                  supply pins and blockages: with the antenna lines taken out
                  of both, the files are identical. Only the pins' antenna
                  areas differ, since they follow the routing.
Constraints       ``nlic_func.sdc`` at 6.667 ns, with its derived times;
                  ``nlic_capture.sdc`` is new.
Timing models     New, written from release 4.0's layout at 6.667 ns.
Other views       ``nlic.gds``, ``nlic.v``, ``nlic_pg.v`` and the SPEF files are
                  new. ``make views`` builds them, and they are not committed.
================  ==============================================================

Earlier views stay in ``views/`` (1.0), ``views/1.1/``, ``views/2.0/``,
``views/2.1/``, ``views/2.2/``, ``views/3.0/`` and ``views/3.1/``. The models in ``views/2.0/`` were written
before the models' delay setting changed (Timing models), so they differ in
their hold arcs from the models that this tree's scripts write from release
2.0's layout.

================  ==========================================  ===============================  ==================
File              Contents                                    Made by                          Corner
================  ==========================================  ===============================  ==================
nlic.gds          Layout, merged with the cells and SRAMs     The flow's GDS step, copied
nlic.lef          Abstract: pins, supply pins, blockages      ``write_abstract_lef`` and
                                                              ``flow/abstract.py``
nlic.v            Netlist without supplies or fill cells      ``write_verilog``
nlic_pg.v         Netlist with the supply pins of every cell  ``write_verilog
                  and SRAM                                    -include_pwr_gnd``
nlic_slow.spef    Parasitics with couplings                   ``extract_parasitics`` with the  Maximum RC
                                                              kit's rules, scaled              (C x 1.12)
nlic_typ.spef     Parasitics with couplings                   ``extract_parasitics``           Nominal RC
nlic_fast.spef    Parasitics with couplings                   ``extract_parasitics``, scaled   Minimum RC
                                                                                               (C x 0.88)
nlic_slow.lib     Timing model of functional mode             ``write_timing_model``           1.08 V, 125 C
nlic_typ.lib      Timing model of functional mode             ``write_timing_model``           1.20 V, 25 C
nlic_fast.lib     Timing model of functional mode             ``write_timing_model``           1.32 V, -40 C
                                                                                               (SRAMs -55 C)
nlic_func.sdc     Constraints of functional mode              ``flow/standalone_sdc.py``       Any
nlic_shift.sdc    Constraints of scan shift                   ``flow/standalone_sdc.py``       Any
nlic_pins.csv     Pin order                                   ``flow/pin_order.py``
================  ==========================================  ===============================  ==================

Abstract
~~~~~~~~

Below TopMetal2 the chip may cross the block on the reserved Metal5 tracks and
nowhere else. The abstract writer either grows our Metal5 wires until they
merge into one blockage over the block, or closes the layer whole, and both
would take those tracks from the chip. ``flow/abstract.py`` therefore closes
Metal1 to Metal4 and TopMetal1 over the whole block, apart from one routing
pitch around each signal pin, and closes Metal5 in strips that leave the gaps
over the reserved tracks given under Metal5 tracks. The Metal5 blockage carries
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

The session also sets the router's timer to time every input of a gate on its
own (``tools/model_timing.tcl``). By default that timer assumes that inputs of
one gate which carry the same signal switch together, and shortens the gate's
early delay for it. Sign-off's timer, and OpenSTA in the views check, make no
such reduction, so a model written with it asks for more hold at a port than
flat timing of the netlist does. On release 2.0's routed block the slow model
asked for 46 ps more hold at ``dec1_valid``, 42 ps of it at one
``sg13g2_a22oi_1`` whose ``A1``, ``B1`` and ``B2`` inputs all follow that port.
The setting changes only the models' hold arcs. Against the models committed in
``views/2.0/``, 145 of the 177 hold arcs of the slow model, 144 of the typical
and 140 of the fast one ask for less hold at their first table entry, by at most
46.7, 30.2 and 20.0 ps (``dec1_valid`` each time), and no arc asks for more.
Setup, clock-to-output and clock tree figures are unchanged.

A model holds setup and hold arcs from ``clk`` or ``hclk`` on every timed input,
clock-to-output arcs on every output, and the clock tree delay of both clock
ports. The arcs count from the clock ports, so they include our clock tree
(1.47 ns on ``clk`` at the smallest input slew in release 3.0's slow model, its
``max_clock_tree_path``), and the chip's tree must allow for that latency. ``rst_n`` has a setup arc only,
because the constraints give it no hold relation. Some ports have no arcs in
functional mode: ``scan_en`` and ``test_mode`` are held by case analysis,
``scan_out`` is held low, and ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not
read.

The models leave out the following.

* They come from one routed database with one extraction, and contain no
  on-chip variation. Their setup and hold tables contain no clock uncertainty
  either: when we wrote release 1.0's slow model with and without it, only
  ``minimum_period`` changed.
* The model writer leaves out exceptions given with ``-through`` or ``-to``, and
  warns of it (LPN-0006). In our constraints these are the bounds of the clock
  crossings, which end at the synchronizers or start at the AHB holding
  registers. We checked once on release 1.0's routed database, with
  ``find_timing_paths`` from every input, that no port path falls under them,
  and have not repeated the check on release 2.0's. The only port that reaches a
  synchronizer is ``hresetn``, at its reset pins, and that exception covers only
  paths launched by ``clk``.
* There is no model of scan shift. The chip times shift with the netlist,
  ``nlic_shift.sdc`` and the SPEF.
* They hold no reduction of early delay for gate inputs that switch together
  (above). A chip whose timer makes that reduction when it times the block flat
  will find up to 47 ps less hold slack at ``dec1_valid`` and 31 ps less at
  ``dec2_valid`` (release 2.0, slow corner) than the models give.
* The kit's extraction rules hold a single, nominal RC model. The slow
  corner's SPEF takes 12% more capacitance and the fast corner's 12% less,
  through the SPEF's capacitance unit, as the sign-off corners do, and each
  model is written with its own corner's SPEF. Resistance is not scaled.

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
more pessimistic than the flat netlist.

We ran ``make views`` at ``df418b2`` on the routed block that this tree builds,
whose views at ``1d2e3e8``, before the delay setting, were byte-identical to
``views/2.0/``. Both checks passed. With the SPEF of each RC corner the views
check gave the differences below, and the models committed in ``views/2.0/``,
checked in the same way with the limits widened, gave those in the last two
columns.

======  ===========  ======================  =======  ======================  =========
Corner  Port checks  Model slack minus flat  Verdict  ``views/2.0/`` models   Verdict
======  ===========  ======================  =======  ======================  =========
slow    483          -12.1 to +0.4 ps        pass     -46.4 to +0.4 ps        FAIL
typ     483          -8.4 to +0.5 ps         pass     -30.1 to +0.5 ps        FAIL
fast    483          -4.8 to +0.4 ps         pass     -18.9 to +0.4 ps        pass
======  ===========  ======================  =======  ======================  =========

On release 2.1's routed block, ``make views`` at its freeze (``d2c9bdd``) gave
483 port checks at each corner within -4.7 to +0.8 ps (slow), -4.9 to +0.4 ps
(typical) and -3.9 to +0.3 ps (fast) of flat timing, and those views are
committed in ``views/2.1/``. Release 2.2's views come from its ECO database by
``make views-eco``. Its abstract and pin list equal release 2.1's, and its
models gave 483 port checks at each corner within -4.7 to +0.8 ps (slow), -5.0
to +0.4 ps (typical) and -3.9 to +0.3 ps (fast) of flat timing in the release
run of commit ``ee2b5ec``. They are committed in ``views/2.2/``.

Release 3.0's views in ``views/3.0/`` were written by ``make views`` on the
build of its sign-off record run, and the ``rebuilt`` check of that run found
them equal to the build's views. The views check that ran after it among the
own checks gave 483 port checks at each corner within -1.6 to +0.6 ps (slow),
-2.4 to +0.3 ps (typical) and -1.7 to +0.4 ps (fast) of flat timing.

The release 2.0 slow and typical models fail at ``dec1_valid``, whose hold slack
they give as -0.207 and -0.155 ns where the flat netlist gives -0.161 and
-0.124 ns. Every hold check of the new models lies within 3 ps of the flat
netlist. The largest differences left are setup checks at AHB-Lite inputs, the
worst ``ahb_haddr[7]`` at the slow corner (12.1 ps pessimistic). The timer's
setting does not move them, and we have not traced them further.

``make signoff`` runs the same two checks after the sign-off command, as the
project's own check ``handoff``, and builds nothing there. It first fails when
a view is missing, when the routed database, the constraints or the scripts of
the views differ from the SHA-256 sums that ``make views`` kept in
``build/flow/sums/``, or when a view is older than those sums or than the GDS
and DEF it is copied or written from. It ends with ``handoff: PASS`` or
``handoff: FAIL`` and the reason.

``make views-selftest`` feeds each check a bad input, and passes only when
every check fails on it with a FAIL line. At ``df418b2`` on release 2.0's layout
it printed ``views-selftest: PASS, each check failed on its bad input``, each
check failing as follows:

=============================================  ======================================================
Bad input                                      Verdict
=============================================  ======================================================
Pin file with ``comp_i[0]`` and ``comp_i[1]``  pin order: FAIL, place 30 of the south edge holds
swapped                                        ``comp_i[1]`` where the interface puts ``comp_i[0]``
Slow model with ``comp_valid`` timed from      views: FAIL, ``comp_valid`` has arcs from ``hclk``,
``hclk``                                       the SDC asks for ``clk``
Abstract with ``clean_valid`` an input         views: FAIL, ``clean_valid`` is an input in the
                                               abstract and an output in the netlist
Fast model against the slow flat netlist       views: FAIL, a setup slack 1.6 ns above and a hold
                                               slack 1.5 ns below the flat netlist's
Views without ``nlic_fast.lib``                handoff: FAIL, ``nlic_fast.lib`` is missing
Views with ``nlic_typ.lib`` dated 2000-01-01   handoff: FAIL, ``nlic_typ.lib`` is older than the
                                               sum of the routed database, so it is stale
Routed database sum with one digit changed     handoff: FAIL, ``6_final.odb`` changed since
                                               ``make views`` wrote the sum, so the views are stale
=============================================  ======================================================

Constraints
~~~~~~~~~~~

``nlic_func.sdc`` and ``nlic_shift.sdc`` are the mode's own constraints, with
their comments and the written reason of every exception, made to stand alone.
The mode's own files count the port budgets from the register nearest the mean
clock arrival, which a procedure of the sign-off command finds once the tree is
built. ``flow/standalone_sdc.py`` drops that procedure and writes the register it
found on the routed block in its place (``-reference_pin``), so every port delay
is a number against a named clock pin, and the file sources nothing. A file is
handed over only when it gives exactly the report of the mode's own file: worst
slack, total negative slack, ``check_setup`` and the 100 worst endpoints of each
path group at the slow and fast corners (1,493 lines alike for func and 1,489
for shift, both in release 2.0 and in the views of release 3.0's sign-off
record build). The reference pins name the block's own registers, so
the files time the block's netlist with its SPEF, not a model, and a chip that
reads them flat must add the block's instance path to those names. Release
3.0's files, in both modes, count the ``clk`` budgets from
``g_carrier[1].u_regen.b_i[10]`` and the ``hclk`` budgets from
``u_ahb.address[0]``, both registers of its netlist (``nlic.v``). Release 2.1's
counted from ``u_mixer.integral_step[10]`` and ``u_ahb.ahb_hrdata[0]``, and
release 2.0's from ``g_carrier[3].u_regen.sum_i[0]`` and
``u_ahb.write_data[11]``.

Pin order
~~~~~~~~~

``nlic_pins.csv`` (committed as ``views/3.0/nlic_pins.csv``) lists every signal
pin with its direction, edge, layer and centre in um from the die's origin
(columns ``pin``, ``direction``, ``edge``, ``layer``, ``x_um``, ``y_um``). The
south edge comes first from west to east, then the west edge from south to
north. ``flow/pin_order.py`` writes it from the routed DEF and checks it against
Pin order in the NLIC interface: the same bits as the port table with the same
directions, the groups of each edge in their order, the port-list order inside
each group with bus bits from 0 upwards, Metal4 on the south edge and Metal3 on
the west edge. Release 2.0's routed block gives 151 south and 106 west pins in
that order, so the Pin order section of the NLIC interface matches the routed
block. Release 3.0's file is byte-identical to release 2.1's. The supply pins
are not in the file.

What was not run
~~~~~~~~~~~~~~~~

No chip-level run has read these views yet. No router has tried the pins and
reserved tracks of the abstract, no chip has been timed with the models, and
the SPEF has not been compared with the sign-off extraction.

Release 3.0's figures come from its sign-off record run, which ran every check
of the sign-off command but DRC. Every check that applies passed, LVS and
``rebuilt`` among them, and the run's verdict is PARTIAL because DRC was left
out, so these notes give no DRC result for release 3.0. The scan chain lengths
and the compliance figures come from the project's own checks on the same
build, the clock figures from ``make clock-tree`` on its routed database, and
the spare tables from ``make spare-table`` on its routed DEF. The views
check's comparison of models against flat timing, ``make views-selftest`` and
the ``handoff`` check have no kept result for release 3.0.

Release 2.0's figures under Timing models and Checks come from ``make views`` at
``df418b2``, where ``make views-selftest`` also passed. ``make signoff`` ran at
``df418b2`` with the sign-off command limited to its ``rebuilt`` check
(``SIGNOFF_ARGS="--only rebuilt"``). That check failed on the three models, as
described above, and all five of the project's own checks passed after it,
``handoff`` among them. The models have been timed only by OpenSTA, in the
views check, and no timer that shortens delays for inputs that switch together
has read them.

Releases 1.0 and 1.1
--------------------

Release 2.0 implements release 1.1's function again from RTL in a smaller
outline (Runs, Release 2.0 area recovery). Its ports, pin order, pin pitches,
layers, grid design and reserved-track rule are the same, but every position
that follows from the outline has moved, so a chip planned around release 1.0
or 1.1 has to take the new abstract. These are the figures that differ:

==================================  ==========================  ==========================
Figure                              Release 2.0                 Releases 1.0 and 1.1
==================================  ==========================  ==========================
Die (um)                            1792.32 by 1122.66          1929.12 by 1209.6
Core rows                           293 rows of 3702 sites      316 rows of 3987 sites
South pins, first and last centre   x = 48.00 to 1741.44 um     x = 115.20 to 1808.64 um
West pins, first and last centre    y = 131.88 to 857.64 um     y = 175.56 to 901.32 um
Reserved Metal5 tracks              k = 0 to 890,               k = 0 to 959,
                                    y = 0.63 to 1122.03 um      y = 0.63 to 1208.97 um
TopMetal1 stripes                   18 VDD, 17 VSS              19 VDD, 19 VSS
Chip straps over the block          j = 0 to 10                 j = 0 to 11
Feed points                         198 VDD, 187 VSS            228 on each net
Committed views                     ``views/2.0/``              ``views/`` (1.0),
                                                                ``views/1.1/`` (1.1)
==================================  ==========================  ==========================

The release 1.0 and 1.1 figures come from their committed abstract and pin
order files, the rows of release 1.1's routed DEF and the feed points of
``signoff/nlic.toml`` at ``cb4a05b``.

Release 1.1 is an ECO on release 1.0's routed block (Release 1.1 layout change,
in ``runs/``). For the chip it keeps the outline, the pins and their order, the
power grid, the reserved Metal5 tracks and the place of every release 1.0 cell.
It adds 5,198 cells and removes 1,515 inside the core. Its views were built by
``make views-eco`` at ``cb4a05b``, a target that release 2.0's tree no longer
has. Against release 1.0's, the abstract differs only in the antenna areas of a
few pins, the pin order file is the same, and the timing models, netlists and
SPEF are new. Its stand-alone constraints count the ``clk`` port budgets from
``g_tap[1].u_tap.product_low_im[9]``, the register nearest the mean arrival at
both corners in its tree. A register of that name is still in release 2.0's
netlist, but release 2.0's constraints count from the registers given under
Constraints.

Release 1.1 added two ``STEP`` fields, ``BOOST_3`` and ``BOOST_5`` (NLIC
interface, Registers), which release 2.0 keeps. With both at their reset value 0
the block computes exactly as release 1.0 does. The specification (Adaptation)
gives the values for the reference scenario and the bound that the operating
level sets on them.

The scan chains, the clock arrival and the static drop of the earlier releases
were these, from their own sign-off and scan shift runs. The notes as they stand
at ``cb4a05b`` describe the layout of releases 1.0 and 1.1 in full.

============================================  ===========================  ===========================
Figure                                        Release 1.0                  Release 1.1
============================================  ===========================  ===========================
Scan chains 0 to 7                            908, 908, 908, 909, 908,     950, 954, 909, 918, 908,
                                              908, 909, 84                 908, 909, 84
Mean ``clk`` arrival at port registers, slow  1.463 ns                     1.470 ns
Static drop, VDD and VSS                      0.33% and 0.47% at 68.15 mW  0.34% and 0.47% at 71.5 mW
============================================  ===========================  ===========================
