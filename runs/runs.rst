Runs
====

Each row is one run of the flow that decided something. Timing is worst over
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with 5% derates and
the clocks' uncertainty, as the flow's own timer gives it at the stage reached:
on extracted wires at the GDS, on global routes at global route. Overflow is
global route's, in gcell edges short of tracks. DRC is the detailed router's
count at the end of routing. Area is the flow's design area (cells and SRAMs)
at the last stage reached. The flow's own checks were exercised on a bad input
first (Flow checks on a bad input). The rows marked ECO are release 1.1's
layout change, timed by its own script on extracted wires, and their overflow
counts the gcell edges over their adjusted capacity after its incremental global
route, all with free tracks. Counted that way, release 1.0's final global route
has 3. Release 2.2's ECO rows are timed by ``eco/finish.tcl`` on extracted
wires; its incremental route reports no overflow count.

Placed timing, which CI reports after the flow's placement stages (electrical
repair and legalization, ideal clocks, slow corner), was -1.209 ns WNS,
-67.768 ns TNS and -0.625 ns hold in run 4. Hold is repaired after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - global route
     - -15.76
     - -145,939
     - n/a
     - 0
     - not run
     - n/a
     - First pass to GDS
   * - 2
     - fill (stopped)
     - +0.611
     - 0
     - +0.100
     - 0
     - 23
     - 1,216,463
     - First pass to GDS
   * - 3
     - GDS
     - +0.517
     - 0
     - +0.046
     - 0
     - 0
     - 1,216,822
     - First pass to GDS
   * - 4
     - GDS, whole sign-off
     - +0.445
     - 0
     - +0.038
     - 0
     - 0
     - 1,223,880
     - First pass to GDS; Yield rule compliance
   * - 5
     - GDS (scratch copy)
     - +0.448
     - 0
     - +0.039
     - 0
     - 0
     - n/a
     - First pass to GDS
   * - 6
     - GDS (scratch copy)
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - First pass to GDS
   * - 7
     - whole sign-off, ``ccfe5af``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - Closure run (first run, record only)
   * - 8
     - whole sign-off, ``7b15043``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - Closure run
   * - 9
     - release sign-off, ``7b15043``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - Closure run
   * - 10
     - whole sign-off, ``2e8c6c2``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - Closure run
   * - 11
     - release sign-off, ``82639cb``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - First release run
   * - 12
     - release sign-off, ``8a3e3bc``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - NLIC releases, Release 1.0
   * - 13
     - whole sign-off, ``8a3e3bc``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - NLIC releases, Release 1.0
   * - 14
     - whole sign-off, ECO, ``25f0809``
     - +0.362
     - 0
     - +0.055
     - 15
     - 0
     - 1,247,291
     - Release 1.1 layout change
   * - 15
     - whole sign-off, ``f2ab0e3``
     - +0.693
     - 0
     - +0.055
     - 0
     - 0
     - 1,207,828
     - NLIC releases, Release 1.1
   * - 16
     - whole sign-off, ECO, ``f2ab0e3``
     - +0.362
     - 0
     - +0.055
     - 15
     - 0
     - 1,247,291
     - NLIC releases, Release 1.1
   * - 17
     - release sign-off, ECO, ``cb4a05b``
     - +0.362
     - 0
     - +0.055
     - 15
     - 0
     - 1,247,291
     - NLIC releases, Release 1.1
   * - 18
     - GDS, sign-off without the decks, ``d496e75``
     - +0.304
     - 0
     - +0.053
     - 0
     - 0
     - 1,040,112
     - Release 2.0 area recovery
   * - 19
     - release sign-off, ``804c16f``
     - +0.304
     - 0
     - +0.053
     - 0
     - 0
     - 1,040,112
     - Release 2.0 area recovery; NLIC releases, Release 2.0
   * - 20
     - whole sign-off, ``804c16f``
     - +0.304
     - 0
     - +0.053
     - 0
     - 0
     - 1,040,112
     - NLIC releases, Release 2.0
   * - 21
     - global route, memory test registers held by regions, ``3127668``
     - +0.594
     - 0
     - +0.100
     - 0
     - n/a
     - n/a
     - Release 2.1 memory test and spare cells
   * - 22
     - GDS, sign-off without the decks, frozen layout of ``d2c9bdd``
     - +0.245
     - 0
     - +0.057
     - 0
     - 0
     - 1,065,506
     - Release 2.1 memory test and spare cells
   * - 23
     - release sign-off, ``866a6ff``
     - +0.245
     - 0
     - +0.057
     - 0
     - 0
     - 1,065,506
     - NLIC releases, Release 2.1
   * - 24
     - whole sign-off, ``866a6ff``
     - +0.245
     - 0
     - +0.057
     - 0
     - 0
     - 1,065,506
     - NLIC releases, Release 2.1
   * - 25
     - ECO (release 2.2): patch and incremental route on release 2.1's routed
       database, GDS
     - +0.440
     - 0
     - +0.065
     - n/a
     - 0
     - 1,065,506
     - Release 2.2 metal-only ECO
   * - 26
     - release sign-off of releases 2.1 and 2.2, ``ee2b5ec``, clean checkout
     - +0.440
     - 0
     - +0.065
     - n/a
     - 0
     - 1,065,506
     - Release 2.2 metal-only ECO
   * - 27
     - whole sign-off of release 2.2 (``make signoff-eco``, extra DRC rules),
       ``ee2b5ec``, clean checkout
     - +0.440
     - 0
     - +0.065
     - n/a
     - 0
     - 1,065,506
     - NLIC releases, Release 2.2
   * - 28
     - GDS, release 2.2's function in ``rtl/``, leaf buffers of sizes 1 and
       2, power recovery to 0.1 ns; sign-off slack, electrical, clocks and
       power only
     - +0.173
     - 0
     - +0.082
     - 0
     - 0
     - 1,057,813
     - Release 3.0 flow
   * - 29
     - GDS, as run 28 with the SRAM read buffers on their pins; sign-off
       slack, electrical, clocks and power only
     - +0.052
     - 0
     - +0.074
     - 0
     - 0
     - not kept
     - Release 3.0 flow
   * - 30
     - GDS, as run 29 with power recovery to 0.3 ns; sign-off slack,
       electrical, clocks and power only
     - +0.258
     - 0
     - +0.073
     - 0
     - 0
     - 1,060,582
     - Release 3.0 flow
   * - 31
     - GDS, release 3.0's gates and operand hold, outline sized from the
       netlist (1823.04 x 1145.34 um); sign-off slack, electrical, clocks
       and power only
     - +0.233
     - 0
     - +0.065
     - not read
     - not read
     - not kept
     - Release 3.0 power recovery
   * - 32
     - GDS, as run 31 with single loads of SRAM outputs on their pins;
       sign-off slack and electrical only
     - +0.093
     - 0
     - +0.071
     - not read
     - not read
     - not kept
     - Release 3.0 power recovery
   * - 33
     - GDS, as run 32 with the SRAM outputs' buffer chains and registers on
       their pins; sign-off slack and electrical only
     - +0.211
     - 0
     - +0.086
     - not read
     - not read
     - not kept
     - Release 3.0 power recovery
   * - 34
     - GDS, as run 33 in release 2.1's core with its 45 spare groups;
       release run of ``c961c0b``, SIGNOFF PASS
     - +0.227
     - 0
     - +0.039
     - 0
     - 0
     - 1,078,434
     - Release 3.0 power recovery
   * - 35
     - global route, release 3.0's RTL with taps on the multiplexers' own
       nets into 32 observe flip-flops, those nets kept from repair
     - +0.073
     - 0
     - +0.098
     - 0
     - not run
     - not kept
     - Release 3.1 SRAM input observation
   * - 36
     - global route, as run 35 with a driver of its own at each tapped pin;
       the observation legalized out of the memory test guides
     - +0.214
     - 0
     - +0.101
     - 0
     - not run
     - not kept
     - Release 3.1 SRAM input observation
   * - 37
     - GDS, as run 36 with the observation in the guides
     - +0.261
     - 0
     - +0.077
     - 0
     - 0
     - not kept
     - Release 3.1 SRAM input observation
   * - 38
     - GDS, as run 37 with the read-data registers in the guides; sign-off
       without the bench, mutants, DRC, views and record
     - +0.269
     - 0
     - +0.089
     - 0
     - 0
     - 1,082,667
     - Release 3.1 SRAM input observation
   * - 39
     - GDS, release run of ``9866048``, SIGNOFF PASS; its routed DEF equals
       run 38's, whose flow figures these are
     - +0.269
     - 0
     - +0.089
     - 0
     - 0
     - 1,082,667
     - Release 3.1 SRAM input observation
   * - 40
     - GDS, release 3.1's RTL with the ``clk`` period as a flow parameter at
       its default of 7.519 ns, clean clone of ``d2e6c3b``; its routed DEF,
       netlist and placed DEF equal run 39's, whose flow figures these are
     - +0.269
     - 0
     - +0.089
     - 0
     - 0
     - 1,082,667
     - Placed timing study at 150 MHz
   * - 41
     - global route, release 3.1's RTL with ``clk`` at 6.667 ns
       (``make CLK_PERIOD_NS=6.667``), flow inputs of ``6c838f5``
     - -0.209
     - -2.701
     - +0.101
     - 0
     - not run
     - 1,099,441
     - Placed timing study at 150 MHz
   * - 42
     - GDS, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
       ``bd976d1`` (the bench at any clock ratio and the period parameter),
       SIGNOFF PASS and the project's checks passed; its routed DEF, netlist
       and views equal run 39's, whose flow figures these are
     - +0.269
     - 0
     - +0.089
     - 0
     - 0
     - 1,082,667
     - Bench at any clock ratio
   * - 43
     - GDS, release 3.1's RTL at 6.667 ns with the capture mode and the
       flow's repairs in ``func`` and ``capture``; sign-off's timing, clock,
       electrical and crossing checks passed in all three modes (func setup
       +0.132 ns)
     - +0.208
     - 0
     - +0.070
     - 0
     - 0
     - 1,097,019
     - Capture mode and the flow's repairs by mode
   * - 44
     - GDS, release 3.1's RTL at 6.667 ns with the flow constraints of run
       41 and the timing ECO stage on the routed block; sign-off's ``slack``
       read -0.013 ns (2 endpoints) where the flow read +0.067 ns
     - +0.067
     - 0
     - +0.100
     - 0
     - 0
     - 1,102,623
     - Release 4.0 at 150 MHz
   * - 45
     - GDS, release 3.1's RTL at 6.667 ns with the capture mode and the ECO
       stage (``8f3c685``), the inputs of run 43; ``make study``: every
       class met after the tree (+0.195) and on global routes (+0.141)
     - +0.208
     - 0
     - +0.070
     - 0
     - 0
     - 1,097,019
     - Release 4.0 at 150 MHz
   * - 46
     - GDS, the tap's cross factors (``1e75348``) on run 45's flow; global
       routes +0.286 ns
     - +0.303
     - 0
     - +0.090
     - 0
     - 0
     - 1,095,453
     - Release 4.0 at 150 MHz
   * - 47
     - GDS, the three RTL changes (tap factors, slot decode, step shift) on
       run 45's flow; global routes +0.231 ns
     - +0.253
     - 0
     - +0.092
     - 0
     - 0
     - 1,097,810
     - Release 4.0 at 150 MHz
   * - 48
     - GDS and ``make signoff`` of run 47's inputs on ``646c91e``: failed
       ``electrical`` (no buffer between ``dec2_valid`` and its logic) and
       ``rebuilt`` (views of release 3.1), stopped during DRC; ``slack``
       passed in all three modes
     - +0.253
     - 0
     - +0.092
     - 0
     - 0
     - 1,097,810
     - Release 4.0 at 150 MHz
   * - 49
     - GDS, run 47 with the port buffers kept through the repairs
       (``540ba05``); sign-off's ``electrical`` and ``slack`` passed, setup
       +0.270 ns and hold +0.051 ns
     - +0.295
     - 0
     - +0.085
     - 0
     - 0
     - 1,099,700
     - Release 4.0 at 150 MHz
   * - 50
     - GDS, run 49 with the observation trees cut by the data pins' shared
       nets and the clock nets above the leaves held to Metal4 and Metal5
       (``c52df14``): the release's layout; global routes +0.309 ns
     - +0.311
     - 0
     - +0.079
     - 0
     - 0
     - 1,097,833
     - Release 4.0 at 150 MHz
   * - 51
     - Sign-off record run of run 50's layout, every check but DRC: 30
       passed and the project's checks passed; setup +0.274 ns, hold
       +0.059 ns, mutants 83.3% with the sign-off bench alone
     - +0.311
     - 0
     - +0.079
     - 0
     - 0
     - 1,097,833
     - Release 4.0 at 150 MHz
   * - 52
     - GDS, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
       ``b13a313``: same routed DEF as run 50, 30 checks passed, SIGNOFF
       FAIL on the mutants' bar with the sign-off bench alone (25 of 30,
       bar 26); the project's checks passed
     - +0.311
     - 0
     - +0.079
     - 0
     - 0
     - 1,097,833
     - Release 4.0 at 150 MHz; NLIC releases, Release 4.0

   * - 53
     - GDS, release 4.1's RTL (``0e9d44b``, with the comments of ``12fc6fe``,
       whose netlist is byte-identical): the release's layout; the ECO stage
       found setup and hold met and left the block unchanged
     - +0.202
     - 0
     - +0.083
     - 0
     - 0
     - 1,096,819
     - Release 4.1
   * - 54
     - Sign-off record run of run 53's layout, every check but DRC and
       mutants: 28 passed, design failed (fourteen sign-off bench runs
       against the most of twelve, mended by chaining two), the project's
       checks passed; setup +0.090 ns, hold +0.072 ns
     - +0.202
     - 0
     - +0.083
     - 0
     - 0
     - 1,096,819
     - Release 4.1
   * - 55
     - ``signoff run --only bench,mutants`` on release 4.1's RTL with the
       bench's new core-ready bound: mutants 25 of 30 with the sign-off bench
       alone (bar 26), survivor 33 carrier 1's regenerator busy span, which
       led to the reenable run's four passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 4.1
   * - 56
     - GDS, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
       ``855f627``: same routed DEF as run 53, SIGNOFF PASS with 31 checks
       (mutants 26 of 30 and 18 of 20 with the sign-off bench alone); the
       project's checks and the views check passed
     - +0.202
     - 0
     - +0.083
     - 0
     - 0
     - 1,096,819
     - Release 4.1; NLIC releases, Release 4.1
   * - 57
     - ``signoff run --only drc`` with the kit's extra rules on run 53's GDS,
       which equals the release build's but for its date records: 3 of 3
       passed, 6,523 s
     - +0.202
     - 0
     - +0.083
     - 0
     - 0
     - 1,096,819
     - Release 4.1; NLIC releases, Release 4.1
