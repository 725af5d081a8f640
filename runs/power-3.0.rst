Release 3.0 power recovery
==========================

Release 2.2 drew 56.96 mW on the ``workload`` run at the typical corner, and
release 3.0 had to bring that to 48.41 mW or less without changing what the
block does. We measured first (``runs/power-2.2/``, NLIC specification,
Power): 26.2 mW went to flip-flops, three quarters of it to flip-flops that
no gate stopped, and 10.8 mW to the clock tree, while most register groups
change once a frame or less. So the recovery is mostly clock gating, with the
tap operand hold and a clock tree of small leaf buffers beside it. Release 3.0
draws 40.60 mW, 28.7% below release 2.2, in release 2.1's outline, and its
release run signs off.

What was tried
--------------

Each step was judged by the locked bench (every run bit-exact) and by the
sign-off's power, slack, electrical and clocks checks on the routed database
(``--only`` runs with their own output folder). The flow's placed power
figure (``make placed-power``, Release 3.0 flow) was built for quicker
judgement, but its workload simulation takes 12 minutes against 5 minutes for
the whole flow, so the routed sign-off figure judged every step.

==  ==============================================  =======  =========  =========  ==================
#   Step                                            mW       Setup      Hold       Outcome
==  ==============================================  =======  =========  =========  ==================
1   Release 2.2, its release run                    56.96    +0.378     +0.051     reference
2   Flow alone on release 2.2's function: leaves    54.49    +0.195     +0.065     kept (runs 28 to
    of ``buf_1`` and ``buf_2``, gates at their                                     30)
    sinks, 2.1's trunk
3   Downsizing after global route to 0.1 ns         54.38    -0.042     +0.063     dropped; 0.3 ns
    margin                                                                         margin kept, which
                                                                                   resizes nothing
4   Kernel side gates and tap operand hold,         40.27    +0.151     +0.047     kept; electrical
    carrier side gates, outline sized from the                                     failed (run 31)
    netlist
5   SRAM output loads moved onto their pins         not run  +0.019     +0.068     electrical failed
    (single loads)                                                                 at one pin (run 32)
6   SRAM output chains moved onto their pins        not run  +0.108     +0.065     kept (run 33)
7   Release 2.1's core and 45 spare groups frozen   40.60    +0.138     +0.027     kept, released
                                                                                   (run 34)
==  ==============================================  =======  =========  =========  ==================

Setup and hold are the sign-off's ``setup_slack_ns`` and ``hold_slack_ns``.
Steps 5 and 6 ran only slack and electrical, so they have no power figure.

In step 4 the capacitance limit failed at two outputs of the third history
SRAM::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
      g_carrier[2].u_intake.u_history.u_macro/A_DOUT[12] 85.22 fF (at most 64)

The read registers of that SRAM had been placed 230 um south of its pins,
below the next SRAM, because the new intake gate pulled their loads that way.
The clock tree hook already moved a buffer that is the single load of an SRAM
output onto its pin (step 2). Step 5 moved a single register load as well
and still failed at ``A_DOUT[15]`` (78.72 fF), where the global route repair
had put a buffer chain between pin and register. Step 6 follows the single
loads through buffers to the capturing register and moves all of them, 185
cells in that run, onto the pin, and the limit holds.

Step 4's die was 1823.04 by 1145.34 um, because ``flow/floorplan.py`` sized
the core from the larger netlist, and the flow placed 50 spare groups (1% of
50,919 cells). Release 3.0 must keep release 2.1's outline, pins and 495
spares in 45 groups, so step 7 holds the core at 2.1's 297 rows of 3,733
sites and the spare count at 45. The floorplan script's output then equals
release 2.1's line for line, the pin list is byte-identical, and the
abstract differs only in the pins' antenna areas. The starting utilization is
50.6% and power rose by 0.33 mW on the denser placement.

Options left out, each with the reason:

* The output accumulators (92 flip-flops) load in four slots of eight, above
  the one-in-four rule (about 0.3 mW). ``clean_i`` and ``clean_q`` load in
  88% of cycles.
* The delay SRAM wrappers' read registers (96 flip-flops, 0.44 mW in release
  2.2) were not gated.
* The mixer's registers that load every second slot (135 flip-flops, about
  0.4 mW) are above the rule. Gating the phase detector path by its value
  (about 0.7 mW while tracking is off) relies on drained registers and not on
  load conditions, so a stuck enable would reach beyond one register.
* The mixer's frame gate first had a restart term, so an operand register
  reloaded on a restart between frames, beyond one register stage, and the
  sign-off's proof left that mutant undecided. The gate now opens in running
  frames only, as the plan's rule on extra loads asks, and the loop filter
  went back to the free clock (about 16 uW).
* The regenerators' shaping operands were not held: every slot carries a
  tap, the periods without a frame are 0.6% of the run (about 40 uW), and
  their values feed tap 0 of the next frame.
* The AHB slave's payload (about 0.18 mW) would need a gate on ``hclk``,
  whose crossings were not worked out. Collars have four flip-flops each.
* One gate for all sequencer counters, or a gate for each carrier's wait
  count, came out about 50 uW worse than the three gates kept.

Power before and after
----------------------

``make power-table`` on the release runs of ``ee2b5ec`` and of ``c961c0b``
gives these tables (``runs/power-2.2/`` and ``runs/power-3.0/``).

=============================  ======  ======  =======
Unit (mW)                      2.2     3.0     Change
=============================  ======  ======  =======
Regenerators (4)               13.54   11.80   -12.9%
Kernel taps (2)                11.36   8.69    -23.5%
Clock tree                     10.81   6.01    -44.5%
Mixer and NCO                  9.29    7.52    -19.1%
Combiner and basis             3.83    1.84    -51.9%
Composite delay                1.93    1.53    -20.5%
Intake (4)                     1.86    0.81    -56.5%
Output                         1.66    1.18    -28.8%
Sequencer                      0.91    0.36    -60.8%
Registers                      0.75    0.18    -75.9%
Memory test and collars        0.47    0.18    -61.6%
Spares                         0.28    0.27    -3.2%
AHB-Lite slave                 0.23    0.23    -3.8%
Total                          56.96   40.60   -28.7%
=============================  ======  ======  =======

=====================================  ======  ======
Kind (mW)                              2.2     3.0
=====================================  ======  ======
Flip-flops not gated, data toggling    17.90   2.60
Flip-flops not gated, data idle        2.00    0.33
Flip-flops gated, data toggling        6.25    12.12
Flip-flops gated, data idle            0.05    0.59
Clock buffers and clock wire           10.82   6.04
Clock gates                            0.07    0.32
Multiplier arrays                      9.39    8.45
Operand multiplexers                   1.09    1.21
Adders and accumulators                2.84    2.52
ROMs                                   1.16    1.14
Control and other logic                3.35    3.44
Scan enable and reset trees            0.28    0.36
SRAMs                                  1.02    1.02
Memory test                            0.47    0.18
Spares                                 0.28    0.27
=====================================  ======  ======

Against the estimates made before the RTL change, the flip-flops and the
tree saved 15.3 mW where the gating options were put at 8.9 mW, because the
gates also took groups outside the plan's list (the regenerators' outputs
and predictions, the mixer's per-carrier results, the register file's
counters) and the leaves behind each gate stop with it. The arrays saved
0.93 mW against the operand hold's estimated 1.0 mW.

Release 3.0's kinds follow its own register names, and a clock gate's enable
logic counts with the flip-flops behind the gate (``kinds.tsv``). The first
table of this run used release 2.2's names. Those miss the mixer's NCO words,
now ``g_nco[c].theta_word`` and ``integral_word``, and the basis
``fifth_re`` and ``fifth_im``, so their adders counted as control and gate
enables did too. That table read 8.44 mW of arrays, 1.19 mW of operand
multiplexers, 2.12 mW of adders and 3.87 mW of control. The restated one
moves 0.43 mW out of control, 0.40 mW of it into the adders. Logic that
reaches gate enables alone is 115 cells and 0.06 mW (printed by ``make
power-table``), since most load
conditions also drive the hold multiplexers in front of the gated
flip-flops. Release 2.2's column is its committed table, made with the
earlier rule.

Sign-off figures
----------------

The release run of ``c961c0b`` from a clean checkout gave SIGNOFF PASS with
31 checks passed, and the whole sign-off (``make signoff``, with the kit's
extra DRC rules) on another clean checkout did the same, with the same routed
DEF. Release 2.2's figures are those of its release run of
``ee2b5ec``.

==========================================  =============  =============
Figure                                      Release 2.2    Release 3.0
==========================================  =============  =============
``power_mw``, workload, typical             56.96 mW       40.60 mW
``workload_energy_nj``                      82,758         58,995
Clock network power                         10.89 mW       6.36 mW
Synthesized cells                           48,507         50,201
Routed standard-cell area                   811,298 um2    824,226 um2
Die                                         1807.2 x       1807.2 x
                                            1137.78 um     1137.78 um
Setup, func, slow                           +0.378 ns      +0.138 ns
Hold and removal (``hold_slack_ns``)        +0.051 ns      +0.027 ns
Shift setup, slow                           +1.459 ns      +1.150 ns
Static IR drop, worst rail                  0.42%          0.34%
Clock wire above the leaves on Metal4/5     97.90%         96.30%
Clock gates                                 21             92
Clock buffers (power table)                 974            1,351
Throughput                                  16.622 MS/s    16.622 MS/s
==========================================  =============  =============

The worst setup path runs from ``g_tap[0].u_tap.basis_re[0]`` into
``g_tap[0].u_tap.product_high_re[17]``, through the tap multiplier's first
stage. The worst hold, in func mode at the fast corner, runs from
``g_carrier[0].u_intake.write_pointer[1]`` into the address of that carrier's
history SRAM, as in release 2.2. The clock gates' 184 enable pins have
+0.835 ns of setup and +0.354 ns of hold slack at their worst on the flow's
extracted timing; the worst is the memory test gate, whose start decode comes
from the AHB slave's address under the crossing's 7.5 ns maximum delay. The
clock-layer share was estimated at 97.68% on the clock tree database of step
6 (``make cts``) and measures 96.30% on the routed DEF.

Mutants and coverage
--------------------

The sign-off's mutant check ran in CI from the first RTL change and in the
release run. With the main bench alone it catches 26 of 30 drawn mutants
(86.7% against 85%) and 18 of 20 control mutants (90% against 70%), and
coverage is 99.7% of lines and 99.7% of branches. The drawn set has no
margin left. Three mutants survive:

* 28, the sequencer's ``enable_frame`` without its reset, is proved equal at
  every output the block reads by ``make enable-proof`` (64 s), which fails
  on both its bad variants.
* 91, the mixer's cosine register, is proved equal at the ports by ``make
  cosine-proof`` (23 minutes). Its bad register had passed at releases 2.1 and
  2.2, because the check left the sequencer's memory test inputs unconnected
  and no frame started; with them driven it fails at step 5.
* 106, ``busy`` inverted in a regenerator's datapath gate enable, changes that
  carrier's ``b`` when the carrier is disabled in the period of a frame with
  its taps (``make datapath-search``, 509 s). The locked bench has no run that
  does this, so it is listed in ``tb/pending``.

``make sat-mutants`` plants its ten mutants of the saturation flag and ``ID``
on the release 3.0 RTL, and every one is caught.

Not run or left open
--------------------

The own targets check first counted the four intakes' clock gates among the
port registers and read 0.837 ns. Measured as the sign-off measures it, it
reads 0.081 ns on ``clk`` against the sign-off's 0.090 ns (run record
Port-register skew of the targets check). The clock layer estimate has been
compared with routed wires on long-hop trees only.
