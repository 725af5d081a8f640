Closure run
===========

``make signoff`` ran from an empty build folder four times, three of them whole
runs with both modes at the slow, typical and fast corners and the kit's main
and extra DRC rules, and one a release run, which leaves the extra rules out at
this size. The flow inputs, and so the layout, are the same for all four (see
Reproducibility below).

=====  ===========  =========  ===============================================
Run    Commit       Kind       Result
=====  ===========  =========  ===============================================
7      ``ccfe5af``  whole      SIGNOFF FAIL on record alone; own targets check
                                could not run
8      ``7b15043``  whole      SIGNOFF PASS; own targets check failed
9      ``7b15043``  release    SIGNOFF PASS; own targets check failed
10     ``2e8c6c2``  whole      SIGNOFF PASS, and every own check passed
=====  ===========  =========  ===============================================

Run 7 passed 29 checks and failed one::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row nlic:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nlic (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check itself had nothing left to fail on, and only the stale row in
``signoff/pending`` failed it. Of the project's own checks that ``make signoff``
runs afterwards, scan shift, the four-state run and compliance passed, and
``targets`` stopped because ``make signoff`` had not built the placed DEF that it
reads (``targets: FAIL, build/flow/place/nlic.def is missing``). Commit
``47e0802`` committed that run's ``runs/signoff.csv``, emptied the pending list
and made ``make signoff`` build the placed DEF first.

Run 9 gave SIGNOFF PASS with ``--release`` in 14 minutes. Its own targets check
then failed::

    utilization, start: 52.6% (64169 cells and macros on a core of 1913.76 by 1194.48 um, build/flow/place/nlic.def)
      start 50% +- 2.5: MISSED
    targets: FAIL

The check judged the starting utilization on the placed DEF, which holds the
buffers of electrical repair, while the specification (Floorplan, RTL freeze)
and ``make check-targets`` take the floorplan with scan flip-flops before
repair, at 50.2%. Commit ``2e8c6c2`` points the check at the floorplan DEF and
makes ``make signoff`` build it. The placed figure stays in the flow's own
reports. Run 8, on the same commit as run 9, failed its targets check in the
same way, and passed everything else.

Run 10, on commit ``2e8c6c2``, is the closure run::

    SIGNOFF PASS nlic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

No RTL changed between RTL freeze and these runs.

Verdicts
--------

Run 10, by check, as the sign-off report gives them. The checks that are not
applicable have nothing to judge: no frozen database, no committed view to
rebuild, no hardened block inside, no project fault, and record, which this
run wrote rather than compared (the release run 9 compared all 16 items and
passed).

===========  =======  =====  =======
Check        Verdict  Items  Seconds
===========  =======  =====  =======
lock         pass     2      0
design       pass     14     1
bench        pass     15     42
coverage     pass     4      116
mutants      pass     2      342
gatesim      pass     22     313
size         pass     2      10
equiv        pass     6      116
rtl          pass     7      488
structure    pass     7      30
crossings    pass     8      80
frozen       n/a             0
placement    pass     3      50
macros       pass     11     144
grid         pass     7      90
routing      pass     6      342
antenna      pass     1      94
power        pass     4      355
ir           pass     2      439
drc          pass     3      5041
lvs          pass     11     579
corners      pass     12     139
parasitics   pass     3      126
slack        pass     42     131
clocks       pass     16     232
electrical   pass     19     126
sdc          pass     23     233
constrained  pass     19     232
exceptions   pass     3      232
rebuilt      n/a             0
levels       n/a             0
goals        pass     2      0
faults       n/a             0
record       n/a             0
===========  =======  =====  =======

Figures
-------

======================================  ==========================================
Figure                                  Closure run
======================================  ==========================================
Setup slack, func (slow, typ, fast)     +0.638, +2.203, +2.825 ns
Hold slack, func (slow, typ, fast)      +0.208, +0.106, +0.036 ns
Setup slack, shift (slow, typ, fast)    +0.732, +3.517, +5.048 ns
Hold slack, shift (slow, typ, fast)     +0.320, +0.160, +0.069 ns
Clock skew, worst over modes            0.104 ns
Port skew, worst (limit 0.5 ns, func)   0.039 ns (clk), 0.005 ns (hclk), slow
Clock slew at the registers             60 ps (limit 150 ps)
Throughput, bench workload run          16.622 MS/s (at least 16.6)
Cells after synthesis                   58,510, 6,450 of them registers
Placed cells                            65,256 (cell area 953,620 um2)
Die                                     1929.12 x 1209.6 um, 2,333,464 um2
Utilization                             52.8%
Wire length                             2,579,982 um, 464,905 vias
Power, workload at the typical corner   68.15 mW (clock 11.77 mW)
Static drop                             0.33% on VDD, 0.47% on VSS (limit 3%)
Router and DRC violations               0 and 0 (862 rules)
LVS                                     366,079 instances, 65,515 nets and 259
                                        ports compared, no fault
Coverage                                100% of lines and of branches
Mutants                                 29 of 30, and 19 of 20 in control logic
======================================  ==========================================

The worst setup path at the slow corner runs through tap 1's multiplier, from
``g_tap[1].u_tap.ri_high[0]`` to ``partial_im_high[26]``. The worst hold path is
at the fast corner, from ``g_carrier[2].u_intake.skid_phase[0][3]`` into the
history SRAM's ``A_DIN[3]``. The worst shift setup figure is the address
crossing's maximum delay, which is the same in both modes. Worst paths of the
closure layout gives these and the others with their causes.

Notes that the checks printed, and what they mean:

* ``rtl``: 250 of 20,198 compare points rest on 20,000 random cycles rather than
  a proof (bits 10 to 27 of the taps' partial products). Scan outputs are not
  compared, and the comparison holds ``scan_en`` and ``test_mode`` at 0.
* ``lvs`` and ``drc``: the SRAMs are the kit's black boxes and are not checked
  inside. DRC did not check density. The block holds no fill, and the
  integration notes leave density on every layer to the chip.
* ``mutants``: the survivors are the intake's pop during a clear and the mixer's
  cosine in periods without a frame. Both were argued to change nothing at the
  ports, and the bench has no run that would tell them apart.
* ``coverage``: one unreachable default arm of the AHB slave's state machine is
  excluded with its reason in the sign-off configuration.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command, on
the same build, and each passed (``make signoff`` exit 0, 86 minutes)::

    scan_shift: build/flow/orfs/results/ihp-sg13g2/nlic/base/6_final.v, 65174 instances, 6442 scan flops
    scan_shift: PASS
    fourstate: FOURSTATE PASS: 135 checks (exit 0, build/checks/fourstate/run.log)
    compliance: PASS
    utilization, start: 50.2% (59124 cells and macros on a core of 1913.76 by 1194.48 um, build/flow/floorplan/nlic.def)
      start 50% +- 2.5: met
    utilization, routed: 52.8% (65262 cells and macros on a core of 1913.76 by 1194.48 um, build/flow/final.def)
    targets: PASS

The scan shift runs every chain: seven of 908 or 909 flip-flops on ``clk`` and
one of 84 on ``hclk``. The compliance report is in Yield rule compliance.

Reports of the same layout
--------------------------

``make paths``, ``make clock-tree`` and ``make views`` ran on the routed
database of the closure run, and ``make views-selftest`` after them. ``make
pictures`` drew ``runs/placement.png`` and ``runs/layout.png`` from it. Their results are in Worst paths of the closure
layout, in the integration notes (Clocks, Hand-off views) and below.

Clock trees, insertion delay without derates (ns):

=====  ======  ==========================  ==========================  ======
Clock  Corner  Registers min/mean/max      SRAM clock pins min/max     Skew
=====  ======  ==========================  ==========================  ======
clk    slow    1.320 / 1.376 / 1.423       0.664 / 1.194               0.103
clk    typ     0.850 / 0.888 / 0.921       0.437 / 0.770               0.071
clk    fast    0.589 / 0.614 / 0.635       0.310 / 0.533               0.047
hclk   slow    0.581 / 0.584 / 0.594       none                        0.013
hclk   typ     0.378 / 0.380 / 0.383       none                        0.006
hclk   fast    0.262 / 0.264 / 0.265       none                        0.003
=====  ======  ==========================  ==========================  ======

Skew is over the registers. The ``clk`` tree has 597 buffers, 481 inverters and
21 clock gates, 12 to 15 levels deep, and the ``hclk`` tree 7 buffers and 17
inverters, 6 levels deep.

Reproducibility
---------------

Every step that takes a thread count has a fixed one: synthesis 4, the flow's
stages 4, detailed routing 8, the project's own layout scripts 4, equivalence 4
and the scan shift simulation 8. Six builds of the same flow inputs were made
from empty build folders: ``ccfe5af`` three times (run 7, a second clone and the
working tree), ``7b15043`` twice (runs 8 and 9) and ``2e8c6c2`` once (run 10).
All six gave byte-identical results at every stage:

============================  ==============
File                          SHA-256, first
                              12 digits
============================  ==============
Synthesized netlist           4651b1f04e88
Placement database            319ec484421b
Clock tree database           bf363deeaa93
Global route database         64d92c2df9c1
Routed database               25b1d31a8bf2
Final database                e1f0f80074f1
Final netlist                 8632b93d009c
Flow's SPEF                   ad662148c9f2
Final DEF                     33c529e7a0c2
============================  ==============

The flow's own timing of the final database gave the same slack in the builds
where it ran (setup +0.693 ns, hold +0.055 ns), and runs 7 and 10 gave the same
value for each of the 87 figures in the sign-off report, run times aside
(setup +0.638 ns, hold +0.036 ns). The GDS files differ in 1,052 bytes, all in the
dates that the GDS header (BGNLIB) and each of the 262 cell records (BGNSTR)
carry. KLayout's layout comparison finds the two GDS files identical.
