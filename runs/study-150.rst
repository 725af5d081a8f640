Placed timing study at 150 MHz
==============================

We built release 3.1's RTL, unchanged, with ``clk`` at 6.667 ns and again at
the release's 7.519 ns, to see which units and stages stand between release
3.1 and a 150 MHz grade. The flow takes the period as one parameter
(``make CLK_PERIOD_NS=6.667``), and the constraints derive from it every time
that follows the period. Everything else is release 3.1's build: scan
flip-flops and chains, the clock gates, the SRAM input observation, the 45
spare groups, release 2.1's outline (core 1791.84 by 1122.66 um), 5% derates
early and late and 0.23 ns of setup uncertainty on ``clk``. Both periods went
through synthesis, placement, the clock tree and global route (runs 40 and
41). The build at 7.519 ns also went on to GDS, and its routed DEF is
byte-identical to that of the release run of ``9866048`` (run 39). Detailed
routing was not run at 6.667 ns.

============================================  ============  ============
Figure                                        7.519 ns      6.667 ns
============================================  ============  ============
``clk`` period                                7.519         6.667
Crossings and ``rst_n``, max delay            7.5           6.6
Scan and test ports, ``clk`` side             3.760         3.334
Synthesized cells                             50,207        51,323
Synthesized area (um2)                        934,161       945,784
Starting utilization                          50.77%        51.34%
Design area on global routes (um2)            1,082,204     1,099,441
Clock tree levels, ``clk``                    10            11
Clock wire on Metal4 and Metal5, estimated    97.74%        97.65%
Gcell edges over adjusted capacity            33            38
Tracks short on those edges                   34            40
============================================  ============  ============

Every edge over its adjusted capacity on global routes still had free tracks.
Synthesis at 6.667 ns spends 2.2% more cells and 1.2% more area than at
7.519 ns, and its own estimate says the period is met with 0.19 ns to spare.
Its latest path runs from the sequencer's slot counter into a tap's
``operand_sum``.

How the figures were made
-------------------------

``make study`` reads the placed, clock-tree and global-route databases of a
build with the flow's own timer and constraints (``flow/flow.sdc``, in which
``scan_en`` is free), both corners loaded as the flow's stage reports load
them, and dumps the worst setup path of every endpoint at the slow corner
(``scripts/study_endpoints.tcl``). An endpoint is counted once in each path
group that reaches it, so a register with both a crossing and a ``clk`` path
counts in both classes. ``scripts/study_classes.py`` puts every endpoint into
one class by its instance and pin names, its startpoint and its check, and
fails on an endpoint that fits no class, on a line that does not parse and on
a dump cut short (``make study-selftest`` plants each). The classes follow the
RTL's registers: in each tap the operand stage (``operand_*``, ``basis_*``,
``conjugate``), the product (``product_*``), the kernel term (``term_*``), the
update step (``step_*``, ``round_*``) and the coefficient add (``word_*``,
``saturation``); in the output stage the accumulators (``error_re``,
``clean_re`` and their imaginary parts), the error (``e_i``, ``e_q``) and the
output buffer. The ports are judged against their budgets, which the
constraints already hold (the port delay and the uncertainty), so a port's
slack is its margin inside the 3.04 ns of the decisions and the 3.44 ns of the
composite, clean and ready ports at 6.667 ns (3.89 and 4.29 ns at 7.519 ns).

The stages are these:

- placed: the flow's placed database, electrically repaired, with ideal clocks
  and no setup repair, which the flow makes only after the tree;
- repaired: the same after ``repair_design`` and ``repair_timing -setup`` in
  the study's session only, as ``flow/placed.tcl`` does with the functional
  constraints;
- tree: the clock-tree database after the flow's own setup and hold repair,
  clocks propagated, placement parasitics;
- routes: the global-route database after the flow's repairs on global routes
  and its power recovery, global-route parasitics.

Placement
---------

=================================  ================  =================  ================  ================
Class (worst ns, failing of all)   7.519 placed      6.667 placed       7.519 repaired    6.667 repaired
=================================  ================  =================  ================  ================
tap operand                        -0.772, 11/178    -1.538, 133/178    +0.520, 0/178     +0.455, 0/178
tap product                        -1.388, 94/188    -1.487, 143/188    +0.322, 0/188     +0.396, 0/188
tap kernel term                    +1.513, 0/80      +0.040, 0/80       +1.762, 0/80      +1.268, 0/80
output accumulation                -0.382, 4/92      -0.271, 42/92      +0.394, 0/92      +0.437, 0/92
output error                       +0.522, 0/36      +0.078, 0/36       +1.532, 0/36      +2.264, 0/36
tap update step                    -0.758, 37/86     -0.696, 43/86      +0.572, 0/86      +0.644, 0/86
tap coefficient add                -0.253, 10/218    +0.065, 0/218      +0.639, 0/218     +0.977, 0/218
regenerator shaping                -0.590, 7/544     -1.698, 53/544     +0.385, 0/544     +0.412, 0/544
regenerator window and timing      -1.740, 68/1212   -1.812, 102/1212   +0.373, 0/1212    +0.404, 0/1212
mixer                              -0.224, 6/892     -0.899, 200/892    +0.409, 0/892     +0.416, 0/892
basis                              -0.296, 49/500    -0.329, 28/500     +0.434, 0/500     +0.440, 0/500
output buffer                      +0.658, 0/50      -1.063, 26/50      +1.744, 0/50      +1.828, 0/48
clock gate enables                 +1.252, 0/92      -0.678, 1/92       +1.448, 0/92      +1.565, 0/92
clock gate scan enables            -0.108, 7/98      -1.151, 42/98      +0.764, 0/98      +0.950, 0/98
ports: decisions                   -0.804, 6/172     -1.428, 89/172     +0.658, 0/172     +0.432, 0/172
ports: composite, clean, ready     -0.108, 1/119     -1.209, 2/116      +1.156, 0/142     +0.690, 0/142
SRAM read capture                  +1.290, 0/160     +0.496, 0/160      +1.087, 0/160     +0.496, 0/160
SRAM inputs                        -0.028, 1/226     -0.976, 2/226      +1.359, 0/226     +1.112, 0/226
SRAM input observation             -1.355, 3/32      -1.512, 22/32      +0.836, 0/32      +0.575, 0/32
crossings (max delay)              +1.501, 0/524     -2.018, 62/524     +1.325, 0/524     +0.658, 0/524
every endpoint                     -1.740, 304       -2.018, 1056       +0.322, 0         +0.396, 0
=================================  ================  =================  ================  ================

The classes left out here (the intake, the delay line, the sequencer, the
register file, the AHB slave, the memory test, the spares, the scan chain
hops and ports, ``rst_n`` and the reset recovery) have no failing endpoint
once repaired, at either period. The whole table of each stage is
``build/flow/study/classes.rst``, with 22,862 endpoints at both periods.

Placement alone says that the logic fits 6.667 ns: after the in-session
repair every class has slack, and the worst (+0.396 ns, a tap product) is no
worse than at 7.519 ns. We did not trust that, because with ideal clocks every
register, clock gate and SRAM is clocked at the same instant, and the repair
in one session spends area that the flow's later stages may not spend the
same way. So both builds went on to the clock tree and to global route.

After the tree and on global routes
-----------------------------------

=================================  ================  =================  ================  ================
Class (worst ns, failing of all)   7.519 tree        6.667 tree         7.519 routes      6.667 routes
=================================  ================  =================  ================  ================
tap operand                        +0.331, 0/178     -0.394, 7/178      +0.462, 0/178     +0.127, 0/178
tap product                        +0.063, 0/188     -0.933, 120/188    +0.184, 0/188     -0.150, 29/188
tap kernel term                    +2.028, 0/80      +0.592, 0/80       +2.119, 0/80      +0.988, 0/80
output accumulation                +0.252, 0/92      +0.105, 0/92       +0.396, 0/92      +0.349, 0/92
output error                       +1.689, 0/36      +0.876, 0/36       +1.694, 0/36      +1.649, 0/36
tap update step                    +0.565, 0/86      -0.163, 5/86       +0.441, 0/86      +0.485, 0/86
tap coefficient add                +0.535, 0/218     +0.159, 0/218      +0.599, 0/218     +0.609, 0/218
regenerator shaping                +0.247, 0/544     -0.596, 27/544     +0.363, 0/544     -0.044, 1/544
regenerator window and timing      +0.288, 0/1212    -0.390, 24/1212    +0.416, 0/1212    +0.069, 0/1212
mixer                              +0.176, 0/892     -0.233, 14/892     +0.383, 0/892     +0.104, 0/892
basis                              +0.386, 0/500     -0.244, 8/500      +0.391, 0/500     +0.136, 0/500
output buffer                      +1.800, 0/49      +1.289, 0/48       +2.894, 0/48      +1.972, 0/48
clock gate enables                 +0.821, 0/92      +0.241, 0/92       +1.297, 0/92      +0.746, 0/92
clock gate scan enables            +0.040, 0/98      -1.084, 79/98      +0.422, 0/98      -0.209, 26/98
ports: decisions                   +0.491, 0/172     -0.133, 2/172      +1.094, 0/172     +0.228, 0/172
ports: composite, clean, ready     +0.971, 0/143     +0.047, 0/148      +1.228, 0/145     +0.311, 0/145
SRAM read capture                  +1.708, 0/160     +0.766, 0/160      +1.630, 0/160     +0.738, 0/160
SRAM inputs                        +1.161, 0/226     +0.323, 0/226      +1.628, 0/226     +0.982, 0/226
SRAM input observation             +0.734, 0/32      -0.079, 1/32       +1.176, 0/32      +0.692, 0/32
crossings (max delay)              +1.786, 0/524     +0.385, 0/524      +1.564, 0/524     +0.983, 0/524
every endpoint                     +0.040, 0         -1.084, 287        +0.184, 0         -0.209, 56
=================================  ================  =================  ================  ================

The worst slack and the count agree with the flow's own stage reports
(``make cts grt``): +0.040 and +0.184 ns at 7.519 ns, and -1.084 ns and
-0.209 ns with -2.701 ns of total negative slack at 6.667 ns. Hold was
repaired to the flow's 0.1 ns margin at both periods (+0.100 and +0.101 ns on
global routes, fast corner).

At 7.519 ns no endpoint fails after the tree. At 6.667 ns the tree leaves 287
failing endpoints in ten classes, and the repairs on global routes bring that
down to 56 in three: the taps' product (29, -0.150 ns), one regenerator
shaping accumulator (-0.044 ns) and the clock gates' scan enables (26,
-0.209 ns). Four more classes keep less than 0.14 ns: the tap operand
(+0.127), the regenerator's timing (+0.069), the mixer (+0.104) and the basis
(+0.136).

What limits the worst paths
---------------------------

Each class that fails at 6.667 ns at the tree or on global routes, with the
worst path at the stage where it is worst. The clock times are the
arrival at the launching and at the capturing clock pin, after the period is
taken off the second (``scripts/study_paths.py`` on the study's path
reports).

=============================  ======  =======  ===========================================
Class                          Stage   Slack    What limits it
=============================  ======  =======  ===========================================
tap product                    routes  -0.150   Logic depth: the basis pre-add and the
                                                product in one cycle, 34 cells and 6.20 ns,
                                                none slower than 0.52 ns
regenerator shaping            routes  -0.044   Fan-out, then depth: 1.19 ns of the slot
                                                counter's buffer tree before the 12x10
                                                multiply and 24-bit accumulate
clock gate scan enables        routes  -0.209   Clock offset: the gate is clocked 0.82 ns
                                                before the mean arrival that the half-period
                                                delay of ``scan_en`` counts from
tap operand                    tree    -0.394   A mux: the slot decode fans out through
                                                fan-out-8 buffers to the operand select,
                                                then the 19-bit ``operand_sum`` add
tap update step                tree    -0.163   Wire and fan-out: the decode of
                                                ``u_regs.mu5`` drives 0.107 pF (0.81 ns)
                                                and then 8 loads (0.64 ns) of the shift
regenerator window and timing  tree    -0.390   Logic depth: 29 cells, the last an
                                                ``xnor2_1`` driving 0.057 pF (0.64 ns)
mixer                          tree    -0.233   Logic depth: 37 cells of the rotation's
                                                multiply-add into its 26-bit result
basis                          tree    -0.244   Logic depth: 30 cells of a product from the
                                                mixer's ``x`` register
ports: decisions               tree    -0.133   Wire: a ``nand2_1`` drives 0.104 pF
                                                (0.80 ns) on the way to ``dec_ready``
SRAM input observation         tree    -0.079   Wire: the enable decode drives 0.062 pF
                                                (0.83 ns) towards the pin driver
=============================  ======  =======  ===========================================

The tap product is the worst functional class at both periods, as at release
3.1's sign-off. Its worst path on global routes::

    tap product, routes, 6.667 ns: slack -0.150
        from g_tap[0].u_tap.basis_im[3]$_DFFE_PP0P_/Q
        to   g_tap[0].u_tap.product_high_im[11]$_DFFE_PP0P_/D
        data 6.197 ns in 34 cells, no mux, widest fan-out 8
        clock at launch 1.682 and capture 1.548 ns (launch 0.134 ns late)
        0.516  sg13g2_sdfrbpq_2 clock to Q, fanout 6
        0.324  sg13g2_inv_1 rebuffer4836, fanout 7
    tap product, routes, 7.519 ns: slack +0.184
        from g_tap[1].u_tap.conjugate$_DFFE_PP0P_/Q
        to   g_tap[1].u_tap.product_high_re[7]$_DFFE_PP0P_/D
        data 6.665 ns in 35 cells, no mux, widest fan-out 7

The worst path's data time is 0.47 ns shorter at 6.667 ns than at 7.519 ns,
because the repairs sized the stage harder, but the period lost 0.85 ns. The
stage forms the three real products of the complex multiply (the basis, 16
bits, and its sum and difference, 17 bits, against the operand, its sum and
the conjugate's sign) and adds their low 16 bits. There is no long wire and no
slow cell to mend. About 1.35 ns of the path (``basis_im`` to the first
partial-product inverters) is the basis pre-add and the conjugate select. That
pre-add could move into the cycle that loads the basis register, whose inputs
keep +1.04 ns, at the cost of 18 more flip-flops a tap, with no new stage.
Otherwise a radix-4 recoding of the products, or a split of their partial sums
over the next stage, which keeps +0.988 ns (the kernel term) and +0.485 ns
(the update step), is needed.

The regenerator's shaping accumulator starts at ``u_sequencer.slot[1]``, and
after its clock to output the path's first 1.19 ns are the slot decode and its
inverters and buffers (``rebuffer4308`` to ``rebuffer6611``, the last at
fan-out 8) before the product and the add::

    regenerator shaping, routes, 6.667 ns: slack -0.044
        from u_sequencer.slot[1]$_DFF_PP0_/Q
        to   g_carrier[3].u_regen.sum_i[23]$_DFF_PP0_/D
        data 5.986 ns in 34 cells, widest fan-out 8
        clock at launch 1.705 and capture 1.503 ns (launch 0.202 ns late)

The slot counter starts many of the other worst paths too (the tap operand,
the mixer's rotation, the output error and buffer, the SRAM enables). A
decoded copy of the slot compare, registered in each unit one cycle ahead,
would take the counter's buffer tree off each of them without moving a frame
point. The accumulate itself (a 12x10 product and a 24-bit add, about 4.4 ns)
fits.

SRAM paths
----------

With ideal clocks the read of a delay SRAM (256x48) has +0.496 ns at
6.667 ns. The macro's clock-to-output is 5.580 ns with the derate, and the
history SRAM's (256x16) 5.315 ns. The tree clocks the delay SRAMs 0.40 ns
before their capturing registers, which gives their reads time (+1.023 ns on
global routes) and takes it from their inputs (+0.982 ns, ``A_MEN`` of bank 0
from the slot counter, the macro clocked 0.73 ns before the launching
register). The history SRAMs sit deeper in the tree, 0.19 ns after their
capturing registers, so their reads keep +0.738 ns and their inputs
+1.150 ns::

    SRAM read capture, routes, 6.667 ns: slack +0.738
        from g_carrier[1].u_intake.u_history.u_macro/A_CLK
        to   g_carrier[1].u_intake.u_history.read_data[0]$_DFF_PP0_/D
        data 5.315 ns, the macro alone, clock at launch 1.691 and capture 1.498 ns
    SRAM read capture, delay SRAM, routes, 6.667 ns: slack +1.023
        clock to output 5.580 ns, clock at launch 1.124 and capture 1.525 ns

The reads keep at least 0.7 ns at every stage after the tree. The inputs fall
to +0.323 ns after the tree (a delay SRAM) and come back to +0.98 ns with the
repairs on global routes, so the SRAM paths are not in doubt at 6.667 ns on
these figures.

Ports, clock gates and crossings
--------------------------------

On global routes at 6.667 ns the decision ports use 2.81 of their 3.04 ns
(``dec0_valid`` into ``dec_ready``, +0.228 ns) and the composite, clean and
ready ports 3.13 of their 3.44 ns (``comp_valid`` into ``u_delay.comp_ready``,
+0.311 ns). After the tree, before the repairs on global routes,
``dec1_valid`` missed by 0.133 ns behind a weak gate on a long net.

The flow's report of the clock gate enables (``gating.rpt`` of each stage)
times every input of a gate but its clock, and its worst pin is the gate's
scan enable, not its functional enable. The +0.394 ns that ``make final``
gives for release 3.1's routed block is ``scan_en`` into the test enable of
``g_carrier[3].u_regen.u_datapath_gate``, whose input delay is half the
``clk`` period from the mean clock arrival, while the gate is clocked about
0.8 ns before that arrival. On global routes that class falls from +0.422 ns
at 7.519 ns to -0.209 ns at 6.667 ns, and 0.426 ns of the 0.631 ns is the
shorter half period::

    clock gate scan enables, routes, 6.667 ns: slack -0.209
        from scan_en (input delay 3.334 ns from the mean arrival, 1.718 ns)
        to   g_carrier[3].u_intake.u_store_gate.u_cell/SCE
        data 1.963 ns through the scan_en tree, 13 cells
        gate clocked at 0.897 ns

Sign-off never times this path in ``func``, where ``scan_en`` is held at 0,
and times it at 40 ns in ``shift``. The functional enables (the gates'
``GATE`` pins) keep +0.746 ns at 6.667 ns and +1.297 ns at 7.519 ns on global
routes.

The crossings keep +0.983 ns against their 6.6 ns bound on global routes, the
worst from ``u_ahb.address[8]`` into ``carrier_freq[31]`` of carrier 0
(5.30 ns over 19 cells), and +1.564 ns against 7.5 ns at the release period.

What was not run
----------------

- Detailed routing and extraction at 6.667 ns, so no figure here is a
  sign-off figure. At release 3.1 the flow's setup slack rose from +0.184 ns
  on global routes to +0.269 ns on the routed block (run 39), but that gain
  was not measured at 6.667 ns.
- Hold by class, the fast corner's setup and the shift mode. Hold was read
  only as the flow's worst figure.
- The in-session repair at placement runs on ``flow/flow.sdc``, where
  ``flow/placed.tcl`` uses the functional constraints. The flow's own repaired
  figure is +0.648 ns at 7.519 ns and +0.442 ns at 6.667 ns, against the
  study's +0.322 and +0.396 ns.
- No sign-off check, bench, equivalence check or power figure was run on the
  6.667 ns build. The build at 7.519 ns passed the sign-off's ``slack``,
  ``constrained``, ``exceptions`` and ``sdc`` checks on its routed block
  (setup +0.219 ns, hold +0.065 ns, longest max delay 7.5 ns), the figures of
  release 3.1.
- No RTL change was tried. The changes named above are estimates from the
  paths, with no cells, area or power counted.

Commands
--------

In a clone of the branch with a build folder of its own, for 6.667 ns, and in
the default build for 7.519 ns (four threads each)::

    make place cts grt CLK_PERIOD_NS=6.667
    make study CLK_PERIOD_NS=6.667
    make gds
    make study
    make study-selftest

The tables above put the two builds' dumps side by side::

    python3 scripts/study_classes.py --dump "7.519 tree=A/cts.txt" --dump "6.667 tree=B/cts.txt" \
      --dump "7.519 routes=A/grt.txt" --dump "6.667 routes=B/grt.txt" --out both.rst
    python3 scripts/study_paths.py --period 6.667 B/grt_paths.rpt B/cts_paths.rpt

where ``A`` and ``B`` are the two builds' ``build/flow/study`` folders. The
flow inputs are those of ``6c838f5`` at both periods. The later commits change
only the period check in the Makefile and the study's scripts.
