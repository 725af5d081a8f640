Release 4.0 at 150 MHz
======================

Release 4.0 is release 3.1's function with ``clk`` at 6.667 ns. The placed
timing study at 150 MHz had release 3.1's RTL at -0.209 ns on global routes,
with 56 failing endpoints in three classes: the tap products (-0.150 ns), one
regenerator shaping accumulator (-0.044 ns) and the clock gates' scan enables
(-0.209 ns). We changed the flow first and the RTL second, and judged each
step on the same classes (``make study``) after the clock tree and on global
routes, then on the routed block. Every build here is a full build from RTL at
6.667 ns in release 2.1's outline, at four threads.

The flow
--------

Two flow changes came before any RTL change.

The capture mode (run 43, record Capture mode and the flow's repairs by mode)
took ``scan_en`` out of the functional constraints, where it had been timed
into the clock gates' test enables at half the ``clk`` period, and put it in a
``capture`` mode at the 40 ns scan clock. The flow repairs setup and hold in
``func`` and ``capture`` in one session after the tree. On release 3.1's RTL
this alone took the block from -0.209 to +0.141 ns on global routes, with no
class failing (run 45), because the setup repair no longer spent itself on the
scan enables.

The timing ECO is a scripted stage on the routed database (``flow/eco.tcl``,
``make eco``). It keeps the router's database as ``5_2_drt.odb``, times it
with extracted parasitics in both modes at both corners and, only where setup
or hold misses, repairs setup to 0.1 ns and hold to 0.1 ns, legalizes only the
new and resized cells and routes again only the nets whose pins changed, with
antenna repair. A block that meets both is written out unchanged. It was
tried first on release 3.1's RTL with the old flow constraints (run 44)::

    eco: 222 cells added, 634 resized or moved, 1723 nets routed again
    eco: setup -0.160 to 0.068 ns, hold 0.086 to 0.100 ns

Sign-off's ``slack`` check read that block at -0.013 ns (2 endpoints, both tap
products), 0.08 ns below the flow's own figure, which is why the stage repairs
to 0.1 ns and not to 0. In every later run the routed block already met setup
and hold in the flow's timer, and the stage wrote it out unchanged.

The RTL
-------

The three changes that the plan asked for, cheapest first, each committed and
judged on its own (NLIC specification, Frame schedule and the adaptation
loop). None moves a slot, a frame point or the ``STEP`` slots.

1. Tap product (``1e75348``). The tap forms the two cross factors, with the
   conjugate's sign folded in, when it loads the basis register, 18 bits wide.
   The basis pre-add, the conjugate select and the operand negation, about
   1.35 ns of the study's worst path, leave the product stage. Each tap gains
   19 flip-flops.
2. Slot decode (``ab286b3``). Each unit registers its own copies of the slot
   compares that it uses, loaded from the compare of the next slot, 69
   registers in all.
3. Step shift (``3e21969``). The register file keeps ``15 + MU - BOOST`` of
   each order beside the fields, written by the ``STEP`` write itself, and the
   taps take it without an adder.

After the first change no class kept less than 0.2 ns on global routes, so
the study's second and third attempts for the tap product (the pending
register with its bypass, a recoded or carry-save product) were not needed.
The thin classes of the study (regenerator window and timing, mixer, tap
operand, basis) were read again after all three changes: the least of them
keeps +0.231 ns on global routes, so none was mended further.

Worst setup slack by class at the slow corner (``make study`` on the flow's
databases after the tree and on global routes, GRT), in ns. Run 41 is the
study's build of release 3.1's RTL with the old flow constraints, run 45 the
same RTL with the capture mode, runs 46 and 47 the first and all three RTL
changes, and run 50 the release's layout (run 47 with the port buffers kept
and the observation trees cut by shared nets, below). From run 45 on, the
scan enables are timed in ``capture``, where the stage reports give them
about +13.9 ns.

==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======
Class                           41 tree  41 GRT   45 tree  45 GRT   46 GRT   47 tree  47 GRT   50 tree  50 GRT
==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======
tap operand                     -0.394   +0.127   +0.291   +0.298   +0.405   +0.404   +0.231   +0.302   +0.332
tap product                     -0.933   -0.150   +0.195   +0.141   +0.286   +0.304   +0.350   +0.289   +0.309
output accumulation             +0.105   +0.349   +0.254   +0.262   +0.445   +0.430   +0.510   +0.383   +0.487
tap update step                 -0.163   +0.485   +0.334   +0.308   +0.490   +0.413   +0.502   +0.487   +0.542
tap coefficient add             +0.159   +0.609   +0.716   +0.824   +0.453   +0.487   +0.606   +0.710   +0.530
regenerator shaping             -0.596   -0.044   +0.245   +0.291   +0.340   +0.367   +0.370   +0.296   +0.383
regenerator window and timing   -0.390   +0.069   +0.255   +0.317   +0.331   +0.405   +0.380   +0.291   +0.384
mixer                           -0.233   +0.104   +0.242   +0.284   +0.435   +0.349   +0.381   +0.272   +0.378
basis                           -0.244   +0.136   +0.260   +0.291   +0.439   +0.424   +0.384   +0.335   +0.381
clock gate enables              +0.241   +0.746   +0.488   +0.722   +0.636   +0.362   +0.592   +0.399   +0.554
ports: decisions                -0.133   +0.228   +0.484   +0.708   +0.475   +0.393   +0.444   +0.341   +0.461
ports: composite, clean, ready  +0.047   +0.311   +0.631   +1.002   +0.506   +0.603   +0.851   +0.617   +0.739
SRAM read capture               +0.766   +0.738   +0.891   +0.905   +0.897   +0.851   +0.872   +0.760   +0.786
SRAM inputs                     +0.323   +0.982   +0.604   +0.879   +0.842   +0.886   +0.591   +0.768   +0.815
crossings                       +0.385   +0.983   +1.173   +1.317   +1.333   +1.054   +1.696   +0.996   +1.679
every endpoint                  -1.084   -0.209   +0.195   +0.141   +0.286   +0.304   +0.231   +0.272   +0.309
clock gate scan enables         -1.084   -0.209   \-       \-       \-       \-       \-       \-       \-
failing endpoints               287      56       0        0        0        0        0        0        0
==============================  =======  =======  =======  =======  =======  =======  =======  =======  =======

The routed blocks gave +0.208 ns (run 45), +0.303 ns (run 46), +0.253 ns
(run 47) and +0.297 ns (run 50) of setup in the flow's timer, and the ECO
stage changed none of them. Each build was made once, and the repairs differ
from build to build by a few tens of ps, which is about the size of the
differences between the last four columns. The tap product gained 0.15 to
0.21 ns with the first change, more than that spread. The slot decode took
the counter's buffer tree off the regenerator, mixer and tap operand paths,
but gave no net gain in the worst slack of the routed block.

The same three changes were also built, one at a time, with the old flow
constraints, where ``scan_en`` is timed into the gates' test enables at half
the period: there global routes went from -0.209 ns (56 failing) to
-0.077 ns (2 failing), +0.203 ns and +0.060 ns, the last limited by the scan
enables at +0.076 ns. Those runs are not in the table, since the release's
flow does not time that path.

Equivalence with release 3.1's units
------------------------------------

``make unit-proofs`` (``tools/units.mk``) compares each changed unit with
release 3.1's in reset mode with free registers. The units take the slot from
the sequencer's free-running counter, so each is proved inside a wrapper that
gives it a counter of its own (``scripts/counted_unit.py``). Every run also
proves a planted copy different (a copy of a slot compare one slot off, a
factor with the wrong sign), and the target passes only when each answer is
the expected one. It passed in 162 s. The register file's run also proves
each shift equal to 15 + MU - BOOST in every cycle.

=============================  ==============  ===========  =======  ==========
Unit                           Against         Answer       Time     Planted
=============================  ==============  ===========  =======  ==========
Tap (products as black boxes)  ``1e75348``     equivalent   5.7 s    different
Regenerator (products boxed)   release 3.1     equivalent   18.6 s   different
Mixer                          release 3.1     equivalent   79 s     different
Output                         release 3.1     equivalent   1.8 s    different
Intake                         release 3.1     equivalent   1.0 s    different
Delay line                     release 3.1     equivalent   0.9 s    different
Register file, shifts          release 3.1     equivalent   12.8 s   different
=============================  ==============  ===========  =======  ==========

The first change, the tap's factors, could not be proved by an equivalence
run: against release 3.1's tap the checker gave no answer in 1,048 s, in
838 s with the sign moved in the reference and in 557 s with the products as
black boxes, so it is covered in two parts. An SMT proof
(``tests/units/tap_sign.smt2``, z3, since the checker had no answer) shows
that each product with the folded factors equals the old product for every
basis and operand, a saturated basis included (4 checks unsat, the planted
copy sat), and a simulation of release 3.1's tap against the new one, 3 seeds
of 400,000 cycles with a basis of -32,768 in both parts loaded about 15,000
times a seed, found no mismatch. The move of the factors into the
basis-load cycle itself rests on those and on the bench, and is listed as an
open item, as are the multipliers boxed in the tap's and regenerator's runs.

All three changes passed the locked sign-off bench (16 of 16 items,
``bench_msps`` 18.746) and ``make bench`` (24 of 24) at 6.667 and 7.519 ns,
and ``make bench-faults`` caught its three faults. ``make equiv`` proved the
placed netlist equal to the RTL in 19 s.

The port buffers
----------------

The first ``make signoff`` of the three changes (run 48) failed sign-off's
``electrical`` check on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: dec2_valid

The placed database still had the buffer on ``dec2_valid``. The setup repair
after the tree, now in two modes, removed it as redundant. The tree stage now
marks the buffers on every port's signal net as not to be touched (252
buffers), and the next build (run 49) passed ``electrical`` and ``slack``
with setup at +0.270 ns and hold at +0.051 ns.

The observation trees
---------------------

The record run of run 49's layout (every check but DRC) failed only in
``faults``: the project's shadow-logic fault check found two faults that
reach a macro pin but no observe flip-flop::

    1522 _060683_ (sg13g2_inv_1) pin A net _015023_ stuck-at-1, leg input, macros 3:
         reaches a macro pin but no observe flip-flop
    figure: 4812 of 4822 faults detected, 8 proved redundant, 2 reach a macro pin but no observe flip-flop

The collar's write value reaches the 16 data pins of history SRAM 3 through
a buffer tree of inverters, and synthesis of the new RTL put several data pins
on one branch. Stuck at its forcing value, that branch flips those pins
together, and they met each of the macro's trees in an even number. The
trees had been cut only by the rule that each takes an odd number of data
pins, which covers the whole word but not a branch. The scan stage now reads
back four levels of logic from each data pin, finds the sets of pins that
share a net, and swaps data pins between trees, keeping each tree's size,
until every such set meets some tree in an odd number::

    shadow_observe: macro 3, 6 shared sets of data pins, 1 swaps, 0 left even in every tree

The other five macros needed no swap. The check then passed on run 50's
layout: 4,738 of 4,746 faults detected, 8 proved redundant, none left.

Clock wire above the leaves
---------------------------

The record run of run 50's layout then failed ``faults`` on the project's
compliance check, run clean in the sign-off's copy::

    Clock layers: 1751 clock nets from clk hclk, 460 above the leaf level, 82148.5 um of wire on them
      Metal2: 1873.5 um
      Metal3: 2661.1 um
      on Metal4 and Metal5: 94.48%, at least 95% needed

Release 3.1's routed block had 96.67%, run 49's 95.88%. The worst nets were
short nets between the buffers of the large gated groups (the regenerators'
window and datapath gates, a tap's product gate), 100 to 175 um long and
routed wholly on Metal2 and Metal3, although their global-route guides were
on Metal4 and Metal5 outside the pins' own gcells. The detailed router
chooses layers by slack and had left the guides. The 4.0 tree has more of
these nets (1,627 buffers against 1,345 at release 3.1), so the share fell
below the rule. The layer range of ``set_routing_layers -clock`` binds only
the global route, so both routers now also hold every clock net above the
leaves to Metal4 and Metal5 net by net (``tools/clock_layers.tcl``, sourced
by the global route, the detailed route and the ECO stage). Routed again on
run 50's database with the hold, the same nets gave 98.76%.

The flow then built the release's layout (run 50) with the hold in both
routers: 460 clock nets above the leaves held, 99.53% of their wire on
Metal4 and Metal5, setup +0.311 ns and hold +0.079 ns in the flow's timer.

The clock tree
--------------

``make clock-tree`` on the routed block of run 50 and on release 3.1's routed
block at 7.519 ns (the rebuild of ``9866048`` in this job), slow corner,
insertion without derates, in ns:

==========================================  ===========  ===========
``clk``, slow corner                        Release 3.1  Release 4.0
==========================================  ===========  ===========
Registers, insertion mean                   1.650        1.774
Registers, skew                             0.208        0.206
SRAM clock pins, insertion mean             1.335        1.415
SRAMs ahead of the registers' mean          0.314        0.359
Clock gates' clock pins, insertion mean     1.130        1.234
Tap operand and basis registers             1.658        1.800
Tap product registers                       1.663        1.801
Regenerator shaping sums                    1.662        1.751
Mixer registers                             1.633        1.770
Levels, port to register                    9 to 10      9 to 10
Buffers, clock gates                        1,345, 98    1,627, 98
==========================================  ===========  ===========

The groups whose paths failed in the study sit within 0.03 ns of the
registers' mean in both releases, and the gates about 0.54 ns ahead of it,
so the tree neither gives the failing classes time nor takes it from them.
The study's tree at 6.667 ns had 11 levels and the gates about 0.8 ns ahead.
The tree at 4.0 is 0.12 ns later overall than at 3.1, which the port budgets
absorb, since they count from the mean register arrival. With every class
met by 0.27 ns or more after the tree, nothing in the tree was mended.

Sign-off
--------

Run 51 is the sign-off record run of run 50's layout, every check but DRC
(``make signoff SIGNOFF_ARGS="--record --only ..."`` on the tree of
``b13a313``): 30 checks passed, and the project's own checks passed (scan
shift through eight chains of 792 or 793 flip-flops and one of 84, the SRAM
input taps, the shadow-logic faults, the four-state run with 140 checks,
compliance, targets and the views). Its figures are those of
``runs/signoff.csv``. The release run (run 52, ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of ``b13a313``) built the same
routed DEF and gave::

    FAIL  mutants      1 of 2 items passed, 638 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent, 1 set aside)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL nlic (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, levels

and its own checks all passed.

=============================================  =================  =================
Figure                                         Release 3.1        Release 4.0
=============================================  =================  =================
``clk`` period                                 7.519 ns           6.667 ns
Setup, worst, slow corner, ``func``            +0.219             +0.274
Hold, worst, every mode and corner             +0.065             +0.059
Setup in ``shift``, slow corner                +1.782             +1.167
Setup and hold in ``capture``                  no such mode       +1.167, +0.059
Clock gates, functional enables (flow, func)   +1.297 (study)     +0.695
Clock gates, scan enables (flow)               +0.394 at half     +13.457 in
                                               a period           ``capture``
Decision inputs, of 3.04 ns (3.89 at 3.1)      \-                 +0.484
Composite and clean inputs, of 3.44 ns         \-                 +0.787, +0.833
Crossings, worst, against one period           \-                 +1.486 of 6.6 ns
Port-register skew, ``func``, slow corner      0.094              0.134
Power, workload, typical corner (mW)           40.04              46.91
Workload energy (nJ)                           58,179             60,455
Synthesized cells                              50,201             51,323
Registers                                      \-                 5,564
Routed cell area (um2)                         828,459            843,625
Standard-cell area (um2)                       574,251            589,417
Static IR drop, worst rail                     0.38%              0.34%
Clock wire above the leaves on Metal4, Metal5  96.66%             99.53%
Bench rate (MS/s)                              16.622             18.746
Memory test from the bus (cycles)              5,134              5,148
Coverage, sign-off bench alone                 99.7%, 99.7%       99.7%, 99.7%
Mutants, sign-off bench alone                  26 of 30, 19 of    25 of 30, 18 of
                                               20                 20
=============================================  =================  =================

The sign-off's worst paths (``timing/func``, slack in ns)::

    setup, slow  +0.2743  u_mixer.rotation_sin_cos[1] -> u_mixer.u_rotation_q.product[23]
    setup, slow  +0.2795  u_regs.g_carrier[3].carrier_rate[1] -> g_carrier[3].u_regen.timing_index[8]
    setup, slow  +0.3033  u_basis.operand_a1[2] -> u_basis.u_multiplier_a.product[29]
    setup, slow  +0.3045  g_tap[0].u_tap.operand_re[2] -> g_tap[0].u_tap.product_high_im[18]
    hold, fast   +0.0587  scan_in[4] -> u_basis.history_im[1][2][15]
    hold, fast   +0.0691  g_carrier[2].u_intake.write_pointer[1] -> g_carrier[2].u_intake.u_history.u_macro

The tap product, the study's worst class, is no longer the worst path; the
four classes above lie within 31 ps of each other.

The port, crossing and gate-enable figures of release 4.0 are the flow's
timer on the routed block (``make paths``, ``gating.rpt``), the rest the
sign-off's. Power rose by 17.2%, of which the faster clock accounts for
12.8%: the workload's energy is 3.9% above release 3.1's. The clock tree has
21% more buffers and the 69 slot decode registers are clocked in every
cycle, but this record does not split the rise by unit or kind. The mutants over all modules miss
the sign-off's bar of 26 of 30 with the sign-off bench alone, which is what a
release run counts (open item ``mutant_bar_alone``): survivor 34, carrier 1's
regenerator busy span stuck at 0, is new to the draw, because the slot
decode changed that line's text; the bench, which is locked, disables only
carrier 2 in the period of its last frame. With the probe bench the draw
gives 28 of 30 and 19 of 20, and the sign-off's mutants check passes.

What was not run
----------------

- The deeper multiplier and the study's second and third attempts for the
  tap product, which the first change made unnecessary.
- A run-to-run spread of the flow at 6.667 ns: each build was made once.
- A whole ``make signoff`` without ``--release``. The kit's extra DRC rules
  were run on their own (``signoff run --only drc`` on the release layout in
  the working checkout): drc passed, 3 of 3, in 4,687 s.
- 22 of the 64 timing mutants on the final RTL (open item
  ``timing_mutants_unrun``).
