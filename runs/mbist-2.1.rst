Release 2.1 memory test and spare cells
=======================================

Release 2.0 could not test its six SRAMs once on a die, carried no spare cells
in its base layers, and handed over timing models that failed their own check
at one port. Release 2.1 adds a memory built-in self-test that software starts
and reads over AHB-Lite (NLIC specification, Memory built-in self-test), puts
spare cells into the layout (NLIC integration notes, Spare cells) and writes
timing models that pass the views check. It is a new implementation from RTL,
frozen at commit ``1acb400`` (NLIC specification, RTL freeze). With no test
started, the datapath behaves as release 2.0's at every port and register.

The test
--------

One controller, ``nlic_mbist``, runs March C- over a solid and a checkerboard
background on all six macros at once, 5,120 operations, one a cycle. It
reaches each macro through a 2:1 multiplexer ahead of the functional pins in
the SRAM wrapper, so the wires and pins that the datapath uses are the ones
tested, and the macros' BIST pins stay tied off. A collar beside each macro
forms the write word and compares the read data register two cycles after
each read. A start taken with ``CONTROL`` at 0 stops the frames, makes the
restart that a ``DELAY`` write makes, and makes it again when the test ends.

Cells and area of the test, from synthesis with the modules kept apart
(``make size-table``), every flip-flop counted at the scan flip-flop's area:

===================================  =====  ==========  ======
Part                                 Cells  Flip-flops  um2
===================================  =====  ==========  ======
``nlic_mbist``                       243    51          4,955
Collars (6)                          321    24          4,321
Test multiplexers and selects (6)    501    6           4,275
Register file, slave, delay and top  129    1           275
Total                                1,194  82          13,826
===================================  =====  ==========  ======

The flat netlist has 48,483 cells against release 2.0's 47,457, and 5,439
flip-flops against 5,357. The plan's estimate for the test was about 1,500
cells.

The bench times the test exactly through a probe at the controller in
``make bench`` (``mbist_pass``: ``BUSY`` high for 5,130 cycles, ``R`` = 7),
and from the bus alone in the sign-off bench (``mbist_bus``: ``DONE`` read
5,134 cycles after the start write completed, against the interface's 5,200).
Twenty-four planted faults, four in each macro (a stuck cell, a coupling on a
rising and one on a falling write, and a stuck address line at the macro's
pins), and two double faults gave the expected ``FAIL`` bits, macro code and
first address (``mbist_faults``).

Spare cells
-----------

The flow adds 45 groups of spares after global placement, on a grid of 9 by
6 points over the core (199.1 by 187.1 um), 9 points being too near an SRAM.
Each group holds two NAND2, two NOR2, two inverters, a buffer, a MUX2, an
XOR2, an AND-OR and a scan flip-flop, with two tie-low and one tie-high cells.

====================  =====
Cell                  Count
====================  =====
``sg13g2_nand2_1``    90
``sg13g2_nor2_1``     90
``sg13g2_inv_1``      45
``sg13g2_inv_2``      45
``sg13g2_buf_2``      45
``sg13g2_mux2_1``     45
``sg13g2_xor2_1``     45
``sg13g2_a21o_1``     45
``sg13g2_sdfrbpq_1``  45
``sg13g2_tielo``      90
``sg13g2_tiehi``      45
Total                 630
====================  =====

The spare flip-flops go in ahead of scan stitching, on ``clk`` and with their
scan enable on ``scan_en``, so they join the chains, and the scan shift
through all eight chains passes. On release
2.0's RTL the spares cost 12,840 um2 of routed cells and 1.5 mW, most of it in
the clock tree that now reaches 45 more sinks; setup at sign-off moved from
+0.219 to +0.325 ns and hold at the fast corner from +0.047 to +0.048 ns.

Outline
-------

``flow/floorplan.py`` now adds the spare groups that the flow will need for
the netlist (45 groups, 8,165 um2) to the area it sizes the core for. The
frozen netlist gives a die of 1807.2 by 1137.78 um (2,056,196 um2, 1.59:1)
against release 2.0's 1792.32 by 1122.66 um, with the same pin groups, edges
and order and the same SRAM arrangement. The controller's registers are held
in a region between the delay SRAMs' pins and the history column, and each
collar's registers and select register in a 30 um band below its macro's
pins. Global routing ends with 4 tracks over on 4 gcell edges of adjusted
capacity and none short of tracks, and the detailed router with no violation.

Timing
------

The flow's own timer, slow and fast corners with 5% derates, on the frozen
layout:

=================================  ========  ========  =========
Stage                              WNS (ns)  TNS (ns)  Hold (ns)
=================================  ========  ========  =========
Placed, ideal clocks, no repair    -1.207    -112.417  -0.319
Placed, after setup repair         +0.644    0
Clock tree                         +0.366    0         +0.100
Global route                       +0.594    0         +0.100
Routed, extracted                  +0.245    0         +0.057
=================================  ========  ========  =========

Sign-off's worst paths are release 2.0's kinds. Setup at the slow corner is
+0.378 ns, in the tap's product (``basis_re[0]`` to ``product_high_re[13]``).
Hold at the fast corner is +0.059 ns, from a history's write pointer through
its test multiplexer into ``A_ADDR[0]``. The sign-off's hold figure
(``hold_slack_ns``, +0.052 ns) is lower because it counts removal checks too.
It is the removal check from ``rst_n`` into ``u_reset_sync.released`` in shift
mode at the fast corner. The flow's timer puts these two paths at +0.065
and +0.062 ns (``make paths``). The memory test's own paths, timed on
the routed database with extracted parasitics (``make paths`` and a session of
the same setup restricted to them):

=============================================  ============  ==========
Path                                           Setup, slow   Hold, fast
=============================================  ============  ==========
Any register into an SRAM input pin            +1.533        +0.065
Controller into the SRAM input pins            +1.742        +0.165
Select register through the multiplexer        +3.488        +0.144
Into the controller's registers                +1.829
=============================================  ============  ==========

The clock tree (``make clock-tree``, slow corner) has 956 buffers and 21
clock gates, 5,396 registers and 6 SRAM clock pins, 11 or 12 levels, and a
register skew of 0.119 ns (release 2.0: 0.167 ns). The SRAM clock pins lead
the registers' mean by 0.283 ns. The clock tree summary script now counts
antenna diodes on a clock net as loads that pass nothing on, since the
routed layout has one there.

Sign-off
--------

Release 2.1's figures come from the sign-off run that wrote
``runs/signoff.csv`` on the frozen layout; the release runs from clean
checkouts are in NLIC releases, Release 2.1. Hold by mode and corner,
port-register skew and their endpoints are not in that file, and come from
the sign-off report of the second release run, whose routed DEF is the same.
Release 2.0's come from its release run of ``804c16f``.

==============================================  ============  ============
Figure                                          Release 2.1   Release 2.0
==============================================  ============  ============
Synthesized cells                               48,477        47,457
Routed standard-cell area (``cell_area_um2``)   811,298 um2   785,904 um2
Die area                                        2,056,196     2,012,166
Setup, func, slow                               +0.378 ns     +0.219 ns
Hold, func, slow / typ / fast                   +0.220 /      +0.190 /
                                                +0.117 /      +0.103 /
                                                +0.059 ns     +0.047 ns
Shift mode, setup / hold                        +1.465 /      +1.347 /
                                                +0.088 ns     +0.085 ns
Hold and removal, worst (``hold_slack_ns``)     +0.052 ns     +0.047 ns
Port-register skew, clk, slow                   0.055 ns      not recorded
Spread of late arrivals, clk (targets check)    0.085 ns      0.123 ns
Static drop, VDD / VSS                          0.33% /       0.36%
                                                0.42%         (worst)
Power, workload, typical corner                 56.95 mW      54.71 mW
Memory test seen from the bus                   5,134 cycles
==============================================  ============  ============

The sign-off judges port-register skew as the largest distance of a port
register's clock arrival from their mean. On ``clk`` it is 0.055 ns over 296
registers in func mode at the slow corner, worst at
``g_carrier[0].u_intake.skid_symbol[0][1]``, and that is the figure the
target is held to. The project's targets check times the same layout at the
slow corner with the flow's parasitics and gives the spread between the
earliest and the latest late arrival over its 292 registers, 0.085 ns. Release
2.0's 0.123 ns is that spread, and its sign-off figure was not recorded.

Release 2.0's records gave its routed standard-cell area as 531,696 um2,
which is ``cell_area_um2`` less the SRAMs. The sign-off's ``cell_area_um2``
already leaves the SRAMs out, so that figure took them off twice, and the
recovery against release 1.1 (993,083 um2) was 20.9%, not 28%. Release 2.1's
configuration keeps the goal as release 2.0 set it and adds one on
``cell_area_um2`` itself, 15% below release 1.1.

Power rose by 2.2 mW. The spares alone added 1.5 mW on release 2.0's RTL
(Spare cells), mostly in the clock tree; the rest goes with the test's 82
registers and its multiplexers, which were not measured apart.

What was not run
----------------

No gate-level run of the memory test with planted faults: the faults are
planted through probes in the kit's SRAM model, which only ``make bench``
compiles, and the sign-off's gate-level runs have no probes. The test's
behaviour on silicon, the physical neighbourhood of the bit cells (the
checkerboard follows the datasheet's header and scrambling note) and the
datapath leg of each test multiplexer are not checked.
