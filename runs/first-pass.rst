First pass to GDS
=================

Runs 1 to 6 took the flow from placement to a routed, filled and merged GDS
and gave it the first whole sign-off run. The flow is fast on this design:
from the floorplan to the GDS takes about four minutes (clock tree 18 s,
global route 9 s, detailed route 5 s on 8 threads), so each fix below was
judged on a complete run. Timing is the flow's own at both corners (slow
1.08 V 125 C, fast 1.32 V -40 C) with 5% derates, worst over the two.

The pictures ``runs/placement.png`` (the placed DEF) and ``runs/layout.png``
(the final DEF, supply grid and fill hidden) were first drawn from run 4. They
are now drawn by ``make pictures`` from the closure run (Closure run).

Run 1: test ports in the flow's constraints
-------------------------------------------

The flow's constraints (``flow/flow.sdc``) first left both ``scan_en`` and
``test_mode`` free, so that hold repair would see the shift paths. Repair after
the clock tree then stopped far from closing::

    repair_timing -setup_margin 0 -hold_margin 0.1 ...
    final |    5226 |    8955 |     6382 |  ... |  -15.764 |  -145938.7 |  13290 | scan_out[7]

Both test ports carry one input delay against ``clk`` and one against
``hclk``. Left free, the ``clk`` delay was timed against ``hclk`` registers
and ports and the other way round, over an edge pair that the two unrelated
periods bring almost together, and ``test_mode`` reached every reset pin
through the reset bypass. None of these paths exists in either mode of
sign-off. ``test_mode`` now stays at 0 in the flow, and each delay of
``scan_en`` times only the registers of its own clock, with the reason
written beside the two false paths.

Run 2: TopMetal1 pads and antenna diodes
----------------------------------------

With the constraints mended, the clock tree came out at 1.37 to 2.13 ns of
latency on ``clk`` and global route met timing with no overflow. Detailed
routing closed at 0 violations in its fourth pass, but after antenna repair
(150 nets, 102 jumpers, 55 diodes) its last pass left 23::

    Violations left: 23 Min Width on TopMetal1.
      1 at ( 82.53 6.81 ) - ( 84.03 6.93 ): pins or wires hemmed in by obstructions or supply wires

All lay on the stripes' centres at the lowest and highest rails. The
TopVia1 pads on those rails stuck out 0.12 um past the ends of the TopMetal1
stripes, which stopped at the core. The stripes now run to the die's edge
(``flow/pdn.tcl``). The fill stage then stopped on::

    [WARNING DPL-0011] Padding check failed (3).
     ANTENNA_30
     ANTENNA_42
     ANTENNA_55

The detailed route stage had no padding set, so its antenna diodes went
against padded cells. ``flow/padding.tcl`` now runs before detailed routing
too, as it does before every other stage that places cells.

Run 3: scan ports without buffers
---------------------------------

Run 3 reached the GDS. ``signoff run --only slack,electrical`` passed slack in
both modes at both corners (setup +0.439 ns, hold +0.043 ns) and failed one
item::

    fail port_buffers: 10 ports meet logic with no buffer or pad between:
         scan_in[0], scan_in[7], scan_out[0], scan_out[1], scan_out[2] and 5 more

The flow buffers the ports at global placement, before the chains are
stitched, so the scan ports had none. ``flow/scan_stitch.tcl`` now puts a
buffer beside each scan port's pin.

Run 4: the first whole sign-off run
-----------------------------------

Run 4 went to the GDS, and ``make signoff`` ran the whole sign-off on it. Every
check that reads the final netlist stopped at once::

    ERROR rtl  error run: yosys exited with 1: .../layout/final.v:279003: ERROR: Cannot add
          cell `\scan_en_tree_0_0' because a signal with the same name was already created

The scan enable tree's buffers and their output nets had the same names, which
the netlist reader refuses. The nets are now ``scan_en_level_*``; no other
instance shares a name with a net. The same names made ``parasitics`` fail
(1,123 nets without parasitics) and stopped ``rtl``, ``structure``,
``crossings``, ``equiv``, ``gatesim``, ``power`` and ``ir``, so those checks
were not judged on this run. The other results are in the table below.

The yield rule compliance of the same database (Yield rule compliance) found
2,318 Metal5 shapes too near a reserved track, all north-south jogs of the
router across it, and 94.71% of the clock wire above the leaves on Metal4 and
Metal5. The rules script now also writes a Metal5 blockage 0.20 um wide on
every reserved track (960 of them), which the global route stage sources, so
the router keeps its spacing from the chip's wires there. The final DEF is
written without them.

Run 5: blockages on the reserved tracks
---------------------------------------

Run 5 was built in a scratch copy of the tree while the sign-off of run 4
still read the main build. Detailed routing again closed at 0 violations, and
the compliance script found no Metal5 shape too near a reserved track and no
missing padding. The clock rule read 94.81% (1,879 um on Metal2 and 2,470 um
on Metal3 over 681 nets above the leaves), still short of 95%.

Run 6: a shallower clock tree
-----------------------------

At a buffer distance of 160 um the tree of ``clk`` had 1,974 buffers and up to
29 levels, and its nets above the leaves were many short hops whose pin access
runs on Metal2 and Metal3. With ``CTS_BUF_DISTANCE`` at 400 um (scratch copy,
as run 5) the tree has 1,078 buffers, 0.74 to 1.48 ns of latency, and 295 nets
above the leaves in place of 681:

==============================  ==========  ==========
Clock wire above the leaves     Run 5       Run 6
==============================  ==========  ==========
Metal2 (um)                     1,879       420
Metal3 (um)                     2,470       617
Metal4 and Metal5 (um)          79,416      63,679
On Metal4 and Metal5            94.81%      98.40%
==============================  ==========  ==========

Setup rose to +0.693 ns and hold to +0.055 ns, detailed routing closed at 0
violations, and padding and the reserved tracks still passed. The flow now
uses 400 um.

SRAM clocks
-----------

The tree builder times the data paths while it builds, and it clocks the
SRAMs ahead of the registers. In run 4 at global route (slow corner) the
register clock pins of ``clk`` arrive between 2.105 and 2.243 ns, mean 2.172,
and the SRAMs' ``A_CLK`` 0.81 ns before the mean (delay line) and 0.14 to
0.40 ns before it (histories). Both the read path, which leaves only about
1.2 ns with ideal clocks, and the hold into the SRAMs' inputs (up to 0.85 ns at
the slow corner) gain from an early SRAM clock, and the address and data
inputs have the setup time to spare. In run 3 the read path of the delay SRAM
had 2.12 ns of slack at global route and its address input 0.97 ns of hold
slack. We keep the builder's choice and check it at each run.

Figures
-------

=====  ============  ==========  ==========  =============  ==========  ===========
Run    Stage         Setup WNS   Hold WNS    Overflow       Router DRC  Sign-off
=====  ============  ==========  ==========  =============  ==========  ===========
1      global route  -15.76      n/a         0              not run     not run
2      fill          +0.611 (1)  +0.100 (1)  0              23          not run
3      GDS           +0.517      +0.046      0              0           slack pass
4      GDS           +0.445      +0.038      0              0           see below
5      GDS           +0.448      +0.039      0              0           not run
6      GDS           +0.693      +0.055      0              0           not run
=====  ============  ==========  ==========  =============  ==========  ===========

Sign-off of run 4
-----------------

The whole run was started on run 4's GDS. At the time of writing these checks
had ended; ``drc``, ``lvs`` and the project checks were still running, and the
figures of the netlist checks belong to the next run, on the renamed nets.

=======================================================  =========================================
Checks                                                   Result on run 4
=======================================================  =========================================
lock, design, size, placement, bench, grid, antenna      pass
electrical, slack, macros, corners, constrained          pass (setup and hold as in run 3 or better)
clocks, exceptions, sdc, routing                         pass
rtl, structure, crossings, equiv, gatesim, power, ir     error: the netlist's shared names
parasitics                                               fail: the same names, 1,123 nets
coverage                                                 fail: lines 89.3%, branches 84.9% (90%)
mutants                                                  fail: 24 of 30 caught, 80% (85%)
=======================================================  =========================================

Coverage and mutants are the bench's, and do not depend on the layout.

(1) at global route. Runs 3 to 6 give the flow's timing on extracted wires.
Overflow 0 means that no gcell edge was short of tracks; in each run one or two
edges went past the capacity left after the layer adjustments, with free
tracks still there.
