Release 2.2 metal-only ECO
==========================

Release 2.1 let coefficients run into their 18-bit limits while the phase
loops lock with the step boosts raised, and software had no way to see it.
Release 2.2 adds the sticky flag ``SAT`` in ``STATUS[15]`` and ``ID``
0x4E4C0003 (NLIC specification, Saturation flag), made in metal only on
release 2.1's routed database with the spare cells that release 2.1 placed for
this. Every base-layer cell of release 2.1, fill, taps and antenna diodes
included, keeps its master, place and orientation. Release 2.1's RTL, bench and
scripts are unchanged, so make still rebuilds its database; the RTL, model,
bench and case change is ``eco/nlic-2.2.patch``, which make applies to a copy
under ``build/eco/src``.

The figures below come from the release run of commit ``ee2b5ec`` from a clean
checkout (``make signoff SIGNOFF_ARGS=--release``, which runs release 2.1's
sign-off and then release 2.2's) unless a line names another run. The flow
timer's figures come from ``build/eco/reports/`` of the same layout, which is
the same in every build.

A whole sign-off of release 2.2 (``make signoff-eco``, with the kit's extra DRC
rules) ran on another clean checkout of ``ee2b5ec`` and gave SIGNOFF PASS
nlic_eco, 32 passed, with DRC clean in 6,467 s and its own checks passed. Its
routed DEF of release 2.1 (SHA-256 ``f309fa58...035a``) and of the ECO
(``4ea1e9e6...153e``) equal the release run's byte for byte.

RTL and its synthesis
---------------------

The taps each get a flag register that takes the saturation compare of the
coefficient add of an update that is written (``step_update`` and no access
write in the same cycle, which never meet). The register file's ``SAT`` takes
the OR of the two taps' flags a cycle later, so it reads 1 from the second
cycle after the add. A ``STATUS`` write with bit 15 clears it, a set wins over
a clear in the same cycle, and a core reset clears it. ``STATUS`` reads it in
bit 15 and ``ID`` reads 0x4E4C0003.

With release 2.1's synthesis script and settings the 2.2 RTL gives 48,507
cells flat (``synth_cells`` of the sign-off), against 48,477 for release 2.1.
Kept by unit (``make eco-size-table``, both built again on this machine):

=======================  =========  =========  ======
Unit                     2.1 cells  2.2 cells  Change
=======================  =========  =========  ======
Kernel taps (2)          12,170     12,264     +94
Registers                2,905      2,946      +41
Mixer and NCO            9,045      9,137      +92
Other units              25,044     25,059     +15
Total                    49,164     49,406     +242
=======================  =========  =========  ======

Only the taps and the register file changed. The mixer's RTL is the same in
both, so its 92 cells, and the other units' changes, are synthesis's own
variation from one netlist to the next. The layout takes none of these cells:
the patch below is built from spares.

Gate patch
----------

``eco/patch.py`` derives the patch from release 2.1's routed netlist. No net of
that netlist is named for what the patch needs, so the script simulates each
tap's coefficient add and the register file's decode on 32,768 patterns drawn
over their registers and takes only nets that agree with the wanted function,
or its complement, on every pattern. It found, for each tap, nets for "sum
above 131071 or access write", "sum below -131072 and no access write" (real
and imaginary) and "access write", and in the register file nets for the
register load, the ``STATUS`` address and the ``ID`` address. The tap logic is
then ``step_update & (low_re | low_im | (!access & (high_re | high_im))``,
which equals the RTL's flag. The clear is the register load AND the ``STATUS``
decode AND the write direction AND write data bit 15, a new path from the
write data register that falls under its existing maximum delay (7.5 ns) and
adds no crossing. The sign-off's ``equiv`` check proves the routed netlist
equal to the 2.2 synthesis at every register and output, and its ``rtl`` check
equal to the 2.2 RTL.

============  ===================================  =============================
Group         Spares used                          Function
============  ===================================  =============================
spare_1_1     NAND2, AND-OR, 2 NOR2, inverter,     Tap 0's flag
              scan flip-flop
spare_1_2     NAND2, AND-OR, 2 NOR2, inverter,     Tap 1's flag
              scan flip-flop
spare_1_3     2 NAND2, NOR2, inverter, MUX2,       ``SAT``, its set and clear
              AND-OR, scan flip-flop
spare_2_3     2 NAND2, 2 inverters, AND-OR         Read data bits 0 and 15
============  ===================================  =============================

The patch uses 24 spares and 21 new nets, connects 12 existing signal nets,
three core reset nets and the D pins of ``read_data[0]`` and
``read_data[15]``, and leaves 471 spares (integration notes, Spares used by
release 2.2). The three flip-flops keep their clock leaf and scan
connections. No tapped net drives more than eight loads after the patch.

Layout change
-------------

``eco/route.tcl`` reads release 2.1's routed database as its build leaves it,
after ``eco/release-2.1.sha256`` has checked its DEF byte for byte. It replaces
the database's reserved-track blockages by those of the global route stage's
own script (903 on Metal5, with its layer ranges and clock layers), makes the
connections, removes the wires of the 58 nets that the patch touched and
routes them incrementally. Antennas are cured by metal bridges alone; the route
ended with no antenna violation and no router violation, and the stage checks
that all 318,535 cells keep master, place and orientation before it writes the
database. ``eco/finish.tcl`` writes the DEF without the blockages.

The sign-off's frozen check against release 2.1's routed DEF:

==================  =====
Figure              Value
==================  =====
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       59
==================  =====

Base layers, clock tree, pins, pin order, outline, TopMetal1 and TopVia1 show
no change. The 59 nets are the 21 new ones, 37 touched ones and one
neighbour (``_042564_``) that the router moved aside. The rule compliance report
on the ECO's routed DEF: padding on 13,489 instances with no side missing,
0 of 43,270 Metal5 shapes too near a reserved track, and 97.90% of the clock
wire above the leaves on Metal4 and Metal5.

Timing of the new nets
----------------------

Read from the flow timer through the 21 new nets, slow corner for setup and
fast and slow for hold, before the route on estimated wires and after it on
extracted ones:

============================================  ===========  ========
Worst path through the new nets               Before route Routed
============================================  ===========  ========
Setup, tap 1 ``step_order`` to its flag       +0.635 ns    +0.724 ns
Setup, tap 0 ``step_order`` to its flag       +0.514 ns    +0.749 ns
Setup, write data crossing to ``SAT``         n/a          +3.666 ns
Hold, fast, ``SAT`` to ``read_data[15]``      +0.314 ns    +0.280 ns
Hold, slow, ``SAT`` to ``read_data[15]``      n/a          +0.771 ns
============================================  ===========  ========

Sign-off against release 2.1
----------------------------

==============================================  ==============  ==============
Figure                                          Release 2.2     Release 2.1
==============================================  ==============  ==============
Synthesized cells                               48,507          48,477
Routed standard-cell area (``cell_area_um2``)   811,298 um2     811,298 um2
Die                                             2,056,196 um2   2,056,196 um2
Power, workload, typical                        56.96 mW        56.95 mW
Setup, func, slow                               +0.378 ns       +0.378 ns
Hold and removal (``hold_slack_ns``)            +0.051 ns       +0.052 ns
Hold alone, func, fast                          +0.059 ns       +0.059 ns
Shift setup, slow                               +1.459 ns       +1.465 ns
Port-register skew, func, slow, ``clk``         0.055 ns        0.055 ns
Static IR drop                                  0.42%           0.42%
DRC, LVS                                        0, pass         0, pass
Bench throughput                                16.622 MS/s     16.622 MS/s
==============================================  ==============  ==============

``hold_slack_ns`` is in both the removal check of ``u_reset_sync.released`` in
shift mode at the fast corner, which the three new loads on the core reset
tree move by 0.2 ps. The views of the ECO database pass the views check within
-4.7 to +0.8 ps (slow), -5.0 to +0.4 ps (typical) and -3.9 to +0.3 ps (fast) of
flat timing; the abstract and pin list equal release 2.1's.

Bench
-----

The sign-off bench keeps its twelve runs. ``stalls`` holds the boosted
reference case at the model's first saturating update (sample 32, so ``SAT``
reads 0 after 639 frames and 1 after 640), and checks that a ``STATUS`` write
of 0 clears nothing while 0x8000, 0x4000 and 0xC000 clear what they name with
``MARK_ERR`` set. ``ahb_pulse:mbist_bus`` streams release 1.0's unboosted
reference case with ``SAT`` 0 at seven points and at its end. ``core_reset``,
``restart`` and ``ahb_reset`` check the reset, the restart and the AHB reset.
``ahb`` reads ``ID`` and, after updates of step 0 on coefficients written at
the limits, reads ``SAT`` 0. ``rates`` streams its last rounds with adaptation
off and ``BOOST_5`` at 15 and reads ``SAT`` 0 after them. make bench's probe run
``sat_probe`` checks ``SAT`` against a cycle-exact reference in every cycle
and drives clears until one meets a set. ``make eco-mutants`` plants ten
mutants of the new logic, each against the runs that must catch it, and all
ten are caught. The first draft of the bench let two of them through (the flag
without the update strobe, and the compare made at the limit itself), and the
checks in ``rates`` and ``ahb`` were added for them.
At the release the sign-off bench alone gives 90% of all mutants and 95% of
the control mutants, and 99.7% of lines and 99.8% of branches. The sign-off's
draw holds no mutant of the new lines (open list, ``sat_mutant_draw``).

Runs that failed on the way
---------------------------

The whole sign-off of release 2.2 on the working build, with the kit's extra
DRC rules (5,808 s, clean), failed two checks. ``mutants`` stopped because the
probe run ``sat_probe`` aborted on the flattened RTL that the mutant check
simulates, where its probes have nothing to bind to; the run now checks only
what the bus shows there (``+sat_probe_optional``) and says so. ``rebuilt``
failed because ``views/2.2/`` was not yet committed. The first release run, on
``ec5f8b8``, failed only ``record``, because ``runs/signoff.csv`` had no row for
release 2.2; the row was recorded from the ECO's database and committed. A
later clean checkout failed to patch its sources, because the patch still
carried an old copy of the open list; the patch now leaves ``tb/pending`` to
the tree.

What was not done
-----------------

``make eco-equiv``, the project's own equivalence run of the routed netlist
against the 2.2 RTL, ended undecided after its budget of 1,800 s with 127
compare points open, so its second run against the 2.2 synthesis was not
reached; the sign-off's ``equiv`` and ``rtl`` checks stand for it. The
sign-off's ``rtl`` check rests 542 of 17,186 points on random runs, among
them the regenerators' sums, and says so in a note.
